# Hand-off views of the top

# write the abstract from the routed database
if {$::env(VIEWS_STEP) eq "abstract"} {
  read_db $::env(VIEWS_ODB)
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
  puts "views: wrote $::env(VIEWS_LEF)"
  exit
}

# One corner and one mode a session, so that the model takes no other
# corner's clock-to-output.
source [file dirname [info script]]/top_flat.tcl
set lib $::env(VIEWS_LIB)
puts "views: $::env(VIEWS_MODE) at $::env(VIEWS_CORNER), partitions $partitions"
write_timing_model -library_name [file rootname [file tail $lib]] $lib.raw

# The writer puts the earliest and the latest register of the whole block,
# partitions and memories included, into the clock pin's insertion delay.
# Replace both tables by the mean arrival at the spine's registers, from
# which the port budgets count, at each slew of the tables' index.
set channel [open $lib.raw]
set text [read $channel]
close $channel
set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("[^"]*"\);\s*\}\s*cell_fall\((\w+)\) \{\s*values\("[^"]*"\);}
set groups {}
foreach {whole kind rise fall} [regexp -all -inline -indices $pattern $text] {
  set groups [linsert $groups 0 [list $whole [string range $text {*}$kind] [string range $text {*}$rise] [string range $text {*}$fall]]]
}
if {[llength $groups] != 2 || [llength [lsort -unique [concat {*}[lmap group $groups {lrange $group 2 3}]]]] != 1} {
  error "expected a min and a max clock tree table on one template in $lib.raw"
}
set template [lindex $groups 0 2]
if {![regexp "lu_table_template\\($template\\) \\{\\s*variable_1 : input_net_transition;\\s*index_1\\(\"(\[^\"\]*)\"\\);\\s*\\}" $text -> index]} {
  error "no one-dimensional template $template in $lib.raw"
}
set rises {}
set falls {}
foreach slew [split $index ,] {
  set_input_transition $slew [get_ports clk]
  lappend rises [format %.5f [spine_mean ^]]
  lappend falls [format %.5f [spine_mean v]]
}
set_input_transition 0 [get_ports clk]
puts "views: [llength $spine] spine registers, mean clock arrival [lindex $rises 0] ns rising, [lindex $falls 0] ns falling"
foreach group $groups {
  lassign $group whole kind
  set table "timing_type : ${kind}_clock_tree_path;\n        cell_rise($template) \{\n values(\"[join $rises ,]\");\n        \}\n        cell_fall($template) \{\n values(\"[join $falls ,]\");"
  set text [string replace $text {*}$whole $table]
}
# The writer's arcs count from the clock edge, so the models of both grades
# hold the same figures. Name the mode's clock period in the library's
# comment, which the timing check compares with flat timing.
set period [format %.3f [get_property [get_clocks clk] period]]
set comment "comment : \"$::env(VIEWS_MODE) at $::env(VIEWS_CORNER), clk period $period ns\";"
if {![regsub {comment : "[^"]*";} $text $comment text]} {
  error "no library comment in $lib.raw"
}

set channel [open $lib w]
puts -nonewline $channel $text
close $channel
file delete $lib.raw
puts "views: wrote $lib at clk period $period ns"
