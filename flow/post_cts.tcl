# Binner timing repair after the clock tree

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(BINNER_SDC)
estimate_parasitics -placement

source $::env(BINNER_ROOT)/flow/clock_arrivals.tcl

# Feed the SRAM branch straight from the clock port. The tree builder
# delays its root to match the registers, so take it off the register tree
# and remove the delay cells that are left without a load.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set ::binner_root_input [[$block findInst clk_macro_root] findITerm A]
set net [$::binner_root_input getNet]
$::binner_root_input connect $port_net
set removed 0
while {$net ne $port_net && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
  set inst [[$net getFirstOutput] getInst]
  set upstream [[binner_clock_input $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set net $upstream
  incr removed
}
puts "SRAM branch: fed from the clock port, $removed cells removed ahead of its root"
estimate_parasitics -placement

# Balance the register tree at the slow and the fast corner. The tree builder
# balances the branches behind the unit clock gates against the free
# registers only by whole buffers, so every subtree that arrives early of the
# latest register is delayed by a short chain ahead of its root.
set ::binner_window $::env(BINNER_CLOCK_WINDOW)
set ::binner_balance_count 0

# Break long clock wires
puts "Repeaters on long clock wires: [binner_repeat_long_wires]"
detailed_placement
estimate_parasitics -placement

# Isolate registers on inner nets, then set the window tops
puts "Registers moved off inner tree nets: [binner_isolate_registers]"
estimate_parasitics -placement
lassign [binner_tree_spread] slow_spread fast_spread slow_latest fast_latest
lassign [binner_balance_targets] ::binner_slow_target ::binner_fast_target
puts [format "Register window tops: %.3f ns slow, %.3f ns fast (latest %.3f and %.3f)" \
  $::binner_slow_target $::binner_fast_target $slow_latest $fast_latest]
for {set round 1} {$round <= 5} {incr round} {
  lassign [binner_tree_spread] slow_spread fast_spread
  puts [format "Register arrival spread before round %d: %.3f ns slow, %.3f ns fast" $round $slow_spread $fast_spread]
  binner_calibrate_cells
  set before $::binner_balance_count
  foreach top [binner_tree_tops] {
    binner_balance_subtree $top
  }
  puts "  delay cells added: [expr {$::binner_balance_count - $before}]"
  if {$::binner_balance_count == $before} {
    break
  }
  estimate_parasitics -placement
}
lassign [binner_tree_spread] slow_spread fast_spread
puts [format "Register arrival spread after balance: %.3f ns slow, %.3f ns fast, %d delay cells" \
  $slow_spread $fast_spread $::binner_balance_count]

# Measure the SRAM clock lead at the slow corner
set lead [binner_macro_lead]
puts [format "SRAM clock lead before trim: %.3f ns" $lead]

# Trim the lead to the target by up to three delay cells ahead of the branch
# root. Each step tries every cell in place and keeps the one that brings the
# lead closest to the target without falling more than 70 ps below it, since
# single SRAM pins spread about 90 ps below the mean.
set target_lead $::env(BINNER_MACRO_LEAD)
set floor_lead [expr {$target_lead - 0.07}]
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set index 0
while {$lead > $target_lead + 0.05 && $index < 3} {
  estimate_parasitics -placement
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins clk_macro_root/A] \
    -buffer_name clk_macro_delay_$index -net_name clk_macro_delay_net_$index
  set name [[[[$::binner_root_input getNet] getFirstOutput] getInst] getName]
  set best_cell ""
  foreach cell $delay_cells {
    replace_cell [get_cells $name] [lindex [get_lib_cells $cell] 0]
    estimate_parasitics -placement
    set trial [binner_macro_lead]
    puts [format "  %s: lead %.3f ns" $cell $trial]
    if {$trial >= $floor_lead && ($best_cell eq "" || abs($trial - $target_lead) < abs($best_lead - $target_lead))} {
      set best_cell $cell
      set best_lead $trial
    }
  }
  if {$best_cell eq ""} {
    set best_cell [lindex $delay_cells end]
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells $best_cell] 0]
  estimate_parasitics -placement
  set lead [binner_macro_lead]
  incr index
  puts [format "SRAM clock lead after delay cell %d (%s): %.3f ns" $index $best_cell $lead]
}
detailed_placement

# Repair setup and hold at both corners, with the hold margin from the settings
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts [format "SRAM clock lead after repair: %.3f ns" [binner_macro_lead]]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
