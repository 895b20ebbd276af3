# Failing endpoints of one sign-off timing session

# Read the session's own libraries, layout, extraction and constraints,
# from the script that the sign-off run left in its timing folder.
set session $::env(CLASSES_SESSION)
set out $::env(CLASSES_OUT)
set limit [expr {[info exists ::env(CLASSES_SLACK)] ? $::env(CLASSES_SLACK) : 0.0}]
set script [open $session/sta.tcl]
set text [read $script]
close $script
namespace eval ::so {}
foreach name {libs odb spef sdc vars root helper} {
  if {![regexp -line "^set ::so::$name .*\$" $text line]} {
    error "no $name in $session/sta.tcl"
  }
  eval $line
  set $name [set ::so::$name]
}

# load the design as the session did
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
foreach {name value} $vars {
  set ::env($name) $value
}
set ::env(FLOW_SCAN_FREE) 0
source $helper
set ::clock_tree_built 1
foreach file $sdc {
  source $file
}

# write one line an endpoint below the limit
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
set listing [open $out w]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [$path pin]]
  puts $listing [format "%s\t%s\t%.4f" $start $end [expr {[$path slack] * 1e9}]]
}
close $listing
puts "classes: [llength $paths] endpoints below $limit ns in $out"
