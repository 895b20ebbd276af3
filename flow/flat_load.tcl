# Flat top with its partitions

# Link the flat top from both netlists, read the top's extraction and the
# partition's under each instance, and check that every loaded driver is
# annotated. The caller reads the corner's libraries first. Returns the
# instances, the count of outputs without a load and the annotation report.
proc load_flat_top {part_netlist top_netlist top_spef part_spef} {
  foreach path [list $part_netlist $top_netlist $top_spef $part_spef] {
    if {![file readable $path]} {
      error "no file $path"
    }
  }

  # read both netlists
  read_verilog $part_netlist
  read_verilog $top_netlist
  link_design sme_top
  set partitions [lsort [lmap cell [get_cells -filter "ref_name == sme_part" *] {get_full_name $cell}]]
  if {[llength $partitions] != 4} {
    error "expected four sme_part instances, found [llength $partitions]"
  }

  # The partition's extraction goes under each instance. Its antenna diodes
  # are physical cells that the netlists leave out, so the reader warns about
  # their pins.
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $part_spef
  }

  # check that every loaded driver is annotated
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set unloaded 0
  set missing {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]]
    set net [get_nets -quiet -of_objects $pins]
    if {[llength $pins] == 1 && ($net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} {
      incr unloaded
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] drivers without parasitics, first [lindex $missing 0]"
  }
  return [list $partitions $unloaded $text]
}
