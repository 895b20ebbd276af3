# Placement picture

source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# draw cells, memories and the power grid
save_image -width 1600 $::env(REPORTS_DIR)/3_place.png
