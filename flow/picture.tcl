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
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set file $::env(REPORTS_DIR)/$stage.png
if {[info exists ::env(PICTURE_FILE)]} {
  set file $::env(PICTURE_FILE)
}
save_image -width $width $file
