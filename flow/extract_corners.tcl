# Binner extraction as sign-off does it

# Set the cut resistances that sign-off extracts with
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# Extract, and scale the capacitance for each corner as sign-off does (max
# RC at the slow corner, min RC at the fast one, 12% either side)
proc extract_corners {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "0,/^\\*C_UNIT/s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $spef > $::env(RESULTS_DIR)/${name}_$corner.spef
  }
}

proc read_corners {name} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
  }
}
