# Clock arrival helpers

# Clock arrival at a pin at one corner, midway between early and late.
proc pin_clock_arrival {pin clock corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 6 $pin
  }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] for $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# clock pins of the memories
proc memory_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
      lappend pins [get_pins "[$inst getName]/A_CLK"]
    }
  }
  return $pins
}

# Mean arrival at the memories' clock pins at one corner.
proc memory_clock_arrival {clock corner} {
  set sum 0.0
  set pins [memory_clock_pins]
  foreach pin $pins {
    set sum [expr {$sum + [pin_clock_arrival $pin $clock $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# How far the memories run ahead of the registers' mean arrival.
proc memory_clock_offset {clock corner} {
  expr {[mean_clock_arrival $clock $corner] - [memory_clock_arrival $clock $corner]}
}
