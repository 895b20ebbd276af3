# Worst setup paths of one stage

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(COMPARE_STAGE)
set out $::env(COMPARE_OUT)
file mkdir $out

# read the stage's database and constraints as the flow does
set name [dict get {grt 5_1_grt final 6_final} $stage]
read_db $::env(RESULTS_DIR)/$name.odb
read_sdc $::env(RESULTS_DIR)/$name.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set corner [lindex $::env(CORNERS) 0]

# Estimate the global routes, or read the parasitics that the final report
# reads: one file a corner where the report wrote them, else its one
# extraction in every corner. COMPARE_SPEF puts another file in the first
# corner.
if {$stage eq "grt"} {
  estimate_parasitics -global_routing -spef_file $out/estimate.spef
} else {
  foreach each $::env(CORNERS) {
    set spef $::env(RESULTS_DIR)/6_final_$each.spef
    if {![file exists $spef]} {
      set spef $::env(RESULTS_DIR)/6_final.spef
    }
    if {$each eq $corner && [env_var_exists_and_non_empty COMPARE_SPEF]} {
      set spef $::env(COMPARE_SPEF)
    }
    puts "parasitics of $each: $spef"
    read_spef -corner $each $spef
  }
}

# find the endpoints by name
set pins {}
set missing 0
set endpoints [open $::env(COMPARE_ENDPOINTS)]
foreach line [split [read $endpoints] "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  set pattern [string map {[ \\[ ] \\]} $line]
  if {[string first / $line] >= 0} {
    set pin [get_pins -quiet $pattern]
  } else {
    set pin [get_ports -quiet $pattern]
  }
  if {[llength $pin] == 1} {
    lappend pins $pin
  } else {
    puts "no single pin named $line"
    incr missing
  }
}
close $endpoints
puts "endpoints found: [llength $pins], missing: $missing"

# write the worst path to each endpoint, and the stage's own worst paths
report_checks -path_delay max -scenes $corner -to $pins -group_path_count 100000 \
  -endpoint_path_count 1 -format json > $out/paths.json
report_checks -path_delay max -scenes $corner -group_path_count $::env(COMPARE_COUNT) \
  -endpoint_path_count 1 -format json > $out/worst.json
report_checks -path_delay max -scenes $corner -format slack_only
puts "paths written to $out"
