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
source $::env(BINNER_ROOT)/flow/eco_sizing.tcl

source $::env(BINNER_ROOT)/flow/eco_route.tcl

# Parasitics of the routed source as sign-off extracts them (max RC at the
# slow corner, min RC at the fast one, 12% either side), written by
# flow/eco_extract.tcl in a session of its own: extraction rewrites the
# routed wires in memory, and the router then reads back broken the wires
# that this step keeps
source $::env(BINNER_ROOT)/flow/extract_corners.tcl
read_corners eco_source

proc report_state {label} {
  puts "== $label"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "Routed database"

# A later round whose source already meets every limit keeps it as it is:
# each round routes every signal net again (about 1.5 to 2 h in full-13), and
# each reroute leaves new small misses of its own. The limits are sign-off's
# timing and electrical ones on the flow's constraints (setup and hold slack,
# slew, capacitance and fanout) and the clock report's register spread and
# SRAM clock lead, each 20 ps inside the report's bound.
set second_round [expr {[info exists ::env(BINNER_ECO_ROUND)] && $::env(BINNER_ECO_ROUND) >= 2}]
proc eco_source_meets_limits {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  lassign [binner_tree_spread] slow_spread fast_spread
  set registers [binner_mean [binner_register_arrivals]]
  set leads {}
  foreach arrival [binner_macro_arrivals] {
    lappend leads [expr {$registers - $arrival}]
  }
  set lead_low [tcl::mathfunc::min {*}$leads]
  set lead_high [tcl::mathfunc::max {*}$leads]
  puts [format "ECO source: setup %.3f ns, hold %.3f ns, %d slew, capacitance and fanout violations, register spread %.3f ns slow, %.3f ns fast, SRAM clock lead %.3f to %.3f ns" \
    $setup $hold $electrical $slow_spread $fast_spread $lead_low $lead_high]
  return [expr {$setup >= 0 && $hold >= 0 && $electrical == 0 && $slow_spread <= 0.23 && $fast_spread <= 0.23 \
    && $lead_low >= 0.72 && $lead_high <= 0.98}]
}
if {$second_round} {
  source $::env(BINNER_ROOT)/flow/eco_clock.tcl
  if {[eco_source_meets_limits]} {
    puts "ECO: the source meets every limit; this round keeps its database"
    file copy -force $source_dir/6_final.odb $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
    exit
  }
}

# The repairs below leave margins for the full reroute at the end, which
# moves each net's wire: in eco2-11 a memory-test read path lost 0.09 ns, and
# pins that had passed before the reroute read 2 to 4% over their slew and
# capacitance limits after it. Setup is repaired to 0.10 ns, and a pin
# within 8% of its slew or capacitance limit counts as over it (within 20%
# where its driver has no larger size, flow/eco_sizing.tcl).
set setup_margin 0.10
set ::eco_limit_margin 0.92
set ::eco_weak_margin 0.80

# Record every cell, to find what the repair adds and resizes
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted parasitics. Nets that a repair leaves in place keep
# their extracted wire; nets that it makes get an estimated wire load before
# the next step, which sizes their drivers against it (eco-10 lost 2.1 ns on
# two repair buffers that were sized against no wire at all).
set nets_before [eco_net_names]
remove_fillers
set states_before [eco_cell_states]
global_route -start_incremental

# Clock nets over the library's fanout limit get a second driver
puts "ECO: [eco_split_clock_fanout 8] clock nets split"
eco_estimate_new_nets $nets_before

# Slew and capacitance: resize the drivers first, then buffer what a larger
# cell cannot mend, and size the new buffers against their estimated wires
puts "ECO: [eco_size_for_limits 4] drivers resized for slew and capacitance"
repair_design -verbose -slew_margin 10 -cap_margin 10
eco_estimate_new_nets $nets_before
split_detours
eco_estimate_new_nets $nets_before
puts "ECO: [eco_size_for_limits 4] drivers resized for slew and capacitance after buffering"

# Second round: balance the register clock on the first round's routed tree
if {$second_round} {
  eco_balance_clock $::env(BINNER_ECO_CLOCK_WINDOW) $nets_before
  report_state "Clock balanced"
}

# Setup by resizing and pin swaps only, so that no net changes its wire;
# where that is not enough, with buffers too, whose nets are then estimated
# and their drivers sized, and by resizing again against those estimates
set setup_sizing [list -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose]
repair_timing {*}$setup_sizing
# Buffering is allowed where resizing leaves a path inside the margin (in
# eco2-11 it stopped at +0.018 ns against a margin of 0.05 ns, and that path
# missed after the reroute)
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  eco_estimate_new_nets $nets_before
  puts "ECO: [eco_size_for_limits 4] drivers resized for slew and capacitance after setup buffering"
  repair_timing {*}$setup_sizing
}

# Slow stages on paths within 0.4 ns of the setup limit: resized, or
# buffered below where they have no larger size
lassign [eco_strengthen_paths 0.4 0.5] strengthened weak_on_paths
puts "ECO: $strengthened drivers resized on paths under 0.4 ns, [llength $weak_on_paths] with no larger size"

# Hold, whose buffers sit beside their loads
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_estimate_new_nets $nets_before
puts "ECO: [eco_size_for_limits 2] drivers resized after hold repair"

# Drivers that no size mends get a strong buffer beside them
puts "ECO: [eco_buffer_weak_drivers $nets_before $weak_on_paths] weak drivers buffered"
report_state "Repaired, before routing"

# Legalize only the new and resized cells. A resized register that the flow
# holds at its pin (FIRM) may move for the legalization and is held again after.
set locked {}
set firm {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    incr resized
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend firm $inst
    }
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
foreach inst $firm {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
global_route -end_incremental

eco_route $states_before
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

extract_corners eco
read_corners eco
report_state "After the ECO"
