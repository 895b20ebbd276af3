# Final extraction settings

# Set the kit's via resistances, ohms per cut as in its technology LEF,
# before the extraction. The layout tool keeps the estimates' via values of
# set_layer_rc in the database, and the extraction takes them from there.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
