# Binner timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(BINNER_ECO_SOURCE)
read_db $source_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(BINNER_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(BINNER_ROOT)/flow/eco_detours.tcl

# Extract, and scale the capacitance for each corner as sign-off does (max
# RC at the slow corner, min RC at the fast one, 12% either side)
define_process_corner -ext_model_index 0 X
proc extract_corners {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_extracted.spef
  write_spef $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $::env(RESULTS_DIR)/eco_$corner.spef
    exec sed -e "0,/^\\*C_UNIT/s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $spef > $scaled
    read_spef -corner $corner $scaled
  }
}
extract_corners

proc report_state {label} {
  puts "== $label"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "Routed database"

# Record every cell, to find what the repair adds and resizes
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, capacitance, setup and hold with the extracted parasitics.
# Nets that the repair creates get placement estimates until the next extraction.
remove_fillers
global_route -start_incremental
repair_design -verbose -slew_margin 10 -cap_margin 10
split_detours
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize only the new and resized cells
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: $added cells added, $resized resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# Route every signal net again from its global route. Given the old wires,
# the router stopped on those that reach SRAM and port pins off its grid
# (DRT-1010), and it assigned tracks to every net anyway.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route, then repair antennas as the flow does
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill the rows again and tie the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# Write the result before timing it, since extraction drops the router's
# patches, which keep short Metal2 to Metal4 pieces at their minimum area
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

extract_corners
report_state "After the ECO"
