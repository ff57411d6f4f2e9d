# Binner hand-off parasitics

read_db $::env(BINNER_VIEWS_ODB)
set views $::env(BINNER_VIEWS_DIR)

# Set the cut resistances that sign-off extracts with. The technology LEF
# gives the same values now, and this keeps the SPEF with sign-off if it changes.
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
foreach {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract once at the nominal corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $views/binner_nominal.spef
write_spef $nominal

# Scale the capacitance for each corner as sign-off does: max RC at the slow
# corner, min RC at the fast one, 12% either side
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed -e "0,/^\\*C_UNIT/s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $nominal > $views/binner_$corner.spef
}
file delete $nominal
puts "Parasitics written for the slow and fast corners"
