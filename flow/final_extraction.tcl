# Final extraction settings

# Set the kit's via resistances, ohms per cut as in its technology LEF,
# before the extraction. The layout tool keeps the estimates' via values of
# set_layer_rc in the database, and the extraction takes them from there.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}

# Write a copy of a nominal extraction for each corner beside it, as
# NAME_CORNER.spef, with the capacitance scaled as the sign-off scales it
# (1.12 at the slow corner, 0.88 at the fast one, the resistance unchanged),
# and read the copies into the corners of this session.
proc read_corner_extractions {nominal_spef} {
  set source [open $nominal_spef]
  set nominal [read $source]
  close $source
  foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
      error "$nominal_spef has no capacitance unit of 1 PF to scale"
    }
    set spef [file rootname $nominal_spef]_$corner.spef
    set target [open $spef w]
    puts -nonewline $target $scaled
    close $target
    if {$corner in $::env(CORNERS)} {
      read_spef -corner $corner $spef
    }
  }
}
