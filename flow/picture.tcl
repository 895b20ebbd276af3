# Layout picture

source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set stage $::env(PICTURE_STAGE)
read_def $::env(RESULTS_DIR)/$stage.def

# draw cells, memories, wires and the power grid
save_image -width 1600 $::env(REPORTS_DIR)/$stage.png
