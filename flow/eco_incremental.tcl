# Binner timing ECO on the routed database, rerouting only changed nets (trial)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(BINNER_ECO_SOURCE)
read_db $source_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(BINNER_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the routed database's parasitics, extracted by eco_extract.tcl
source $::env(BINNER_ROOT)/flow/extract_corners.tcl
read_corners eco_source

proc report_state {label} {
  puts "== $label"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  foreach corner {slow fast} {
    set path_end [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0]
    puts "worst slack min $corner [format %.3f [sta::time_sta_ui [$path_end slack]]]"
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "Routed database"

# Record each cell's master, place and connections, to find later what the
# repair changed
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend state [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] $state
  }
  return $states
}
remove_fillers
set states_before [cell_states]

# Find the nets whose pins changed or moved
proc changed_nets {} {
  set states_after [cell_states]
  set nets [dict create]
  dict for {name state} $states_after {
    if {[dict exists $::states_before $name]} {
      set before [dict get $::states_before $name]
      if {$before eq $state} {
        continue
      }
      foreach {mterm net} [lrange $before 3 end] {
        dict set nets $net 1
      }
    }
    foreach {mterm net} [lrange $state 3 end] {
      dict set nets $net 1
    }
  }
  dict for {name state} $::states_before {
    if {![dict exists $states_after $name]} {
      foreach {mterm net} [lrange $state 3 end] {
        dict set nets $net 1
      }
    }
  }
  return $nets
}

# Remove the wires of changed nets as the repair goes, so that no later step
# reads a wire that no longer reaches its net's pins
proc drop_changed_wires {} {
  dict for {name flag} [changed_nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Split each net that still breaks the slew or capacitance limit after the
# repair, has one load and runs round an obstacle with a buffer halfway
# along its routed wire. The
# repair buffers along a Steiner tree, which runs straight across the SRAM
# rows, while the wire goes round them through a gap: the ingress
# clock-gate enable (ingress_clock_enable) measured 272 um so and 1,060 um as
# routed, and kept 3.7 ns of slew.
proc limit_violators {} {
  set report [file join $::env(REPORTS_DIR) eco_limits.rpt]
  report_check_types -max_slew -max_capacitance -violators > $report
  set nets {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]
        && [set pin [sta::find_pin $pin_name]] ne "NULL"} {
      set net [get_full_name [get_nets -of_objects $pin]]
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  close $stream
  return $nets
}

proc wire_graph {wire} {
  set graph [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT} {
      set previous ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $previous ne $point} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 0])
                          + abs([lindex $point 1] - [lindex $previous 1])}]
        dict lappend graph $previous [list $point $length]
        dict lappend graph $point [list $previous $length]
      }
      set previous $point
    }
  }
  return $graph
}

proc nearest_node {graph x y} {
  set best ""
  foreach node [dict keys $graph] {
    set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

proc routed_midpoint {net} {
  if {[$net getWire] eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set graph [wire_graph [$net getWire]]
  lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
  lassign [lrange [[lindex $loads 0] getAvgXY] 1 2] load_x load_y
  set start [nearest_node $graph $driver_x $driver_y]
  set goal [nearest_node $graph $load_x $load_y]

  # Walk the wire from the driver, shortest first
  set distance [dict create $start 0]
  set from [dict create]
  set open [list $start]
  while {[llength $open] > 0} {
    set open [lsort -command [list apply {{distance a b} {
      expr {[dict get $distance $a] - [dict get $distance $b]}}} $distance] $open]
    set node [lindex $open 0]
    set open [lrange $open 1 end]
    if {$node eq $goal} {
      break
    }
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      set total [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $total < [dict get $distance $next]} {
        dict set distance $next $total
        dict set from $next $node
        lappend open $next
      }
    }
  }
  if {![dict exists $distance $goal]} {
    return ""
  }

  # Leave nets whose wire runs no more than twice the pins' distance
  set span [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
  if {[dict get $distance $goal] <= 2 * $span} {
    return ""
  }

  # Go back from the load by half the routed length
  set half [expr {[dict get $distance $goal] / 2.0}]
  set node $goal
  while {[dict exists $from $node]} {
    set previous [dict get $from $node]
    if {[dict get $distance $previous] <= $half} {
      set fraction [expr {($half - [dict get $distance $previous])
                          / double([dict get $distance $node] - [dict get $distance $previous])}]
      set x [expr {[lindex $previous 0] + $fraction * ([lindex $node 0] - [lindex $previous 0])}]
      set y [expr {[lindex $previous 1] + $fraction * ([lindex $node 1] - [lindex $previous 1])}]
      return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {[dict get $distance $goal] / 1000.0}]]
    }
    set node $previous
  }
  return ""
}

proc split_detours {} {
  foreach net [limit_violators] {
    if {[catch {routed_midpoint [sta::sta_to_db_net [get_nets $net]]} midpoint]} {
      puts "ECO: $net not split: $::errorInfo"
      continue
    }
    if {$midpoint eq ""} {
      continue
    }
    lassign $midpoint x y length
    set name [regsub -all {[^A-Za-z0-9]} $net _]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net] -location [list $x $y] \
      -buffer_name detour_$name -net_name detour_net_$name
    puts [format "ECO: %s (%.0f um routed) split at %.1f %.1f" $net $length $x $y]

    # Estimate both halves, since the first keeps the whole wire's extracted
    # values until the next extraction
    foreach half [get_nets -of_objects [get_cells detour_$name*]] {
      est::estimate_parasitic_net $half
    }
  }
}

# Mend hold endpoints that the repair leaves (RSZ-0064) with a delay cell
# ahead of the endpoint, the shortest one that meets the margin
proc mend_hold {} {
  set margin $::env(HOLD_SLACK_MARGIN)
  foreach path_end [find_timing_paths -path_delay min -group_path_count 50 -slack_max $margin] {
    set pin [$path_end pin]
    set pin_name [get_full_name $pin]
    if {[llength [get_ports -quiet $pin_name]] > 0} {
      continue
    }
    if {[catch {mend_hold_pin $pin $margin} message]} {
      puts "ECO: hold at $pin_name not mended: $message"
    }
  }
}

proc mend_hold_pin {pin margin} {
  set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set pin_name [get_full_name $pin]
  set name [regsub -all {[^A-Za-z0-9]} $pin_name _]
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
    -buffer_name hold_mend_$name -net_name hold_mend_net_$name
  set inst [get_cells hold_mend_$name*]
  foreach cell $delay_cells {
    replace_cell $inst [lindex [get_lib_cells $cell] 0]
    set worst [lindex [find_timing_paths -to $pin -path_delay min -sort_by_slack] 0]
    set slack [sta::time_sta_ui [$worst slack]]
    if {$slack >= $margin} {
      break
    }
  }
  puts [format "ECO: hold at %s mended with %s: %.3f ns" $pin_name $cell $slack]
}

# Legalize only the new and resized cells
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::states_before $name]
        && [lindex [dict get $::states_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Repair slew, capacitance, setup and hold. Until a parasitics source is set,
# the nets that the repair makes have no wire (EST-0027), which is what
# repair_timing needs here: with placement estimates set it stopped on the
# routed wires (GRT-0703).
global_route -start_incremental
repair_design -verbose -slew_margin 10 -cap_margin 10
split_detours
drop_changed_wires
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
drop_changed_wires
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
drop_changed_wires
legalize
global_route -end_incremental
report_state "After the first repair, new nets without wire"

# Repair slew and capacitance again with placement estimates on the nets
# that the first repair made, while unchanged nets keep their extracted
# parasitics, and mend the hold endpoints that are left
est::set_parasitics_src placement
global_route -start_incremental
repair_design -verbose -slew_margin 10 -cap_margin 10
split_detours
mend_hold
drop_changed_wires
legalize
global_route -end_incremental
report_state "After the second repair"

set changed_nets [changed_nets]
puts "ECO: [dict size $changed_nets] nets changed"

# Route only the changed nets, and the nets that reach a pin off the track
# grid. The stored wire of such a pin's access has an extended end (SRAM pins
# and some ports), and a try of eco-9 that extracted in this session stopped
# with DRT-1010 on 19 of them, read back as diagonal, so they are laid
# afresh from their guides as well. The router routes every net that has
# guides, so the guides of every other net are taken away.
proc has_extended_point {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      return 1
    }
  }
  return 0
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $changed_nets [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  } elseif {$wire ne "NULL" && [has_extended_point $wire]} {
    odb::dbWire_destroy $wire
    incr rerouted
  } else {
    $net clearGuides
  }
}
puts "ECO: $rerouted unchanged nets with off-grid pin access routed again"

# Stop after 16 iterations: 108 Metal1 spacing markers on kept wiring, which
# the router cannot reroute, stayed through every iteration of a try
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 16 -verbose 1]
detailed_route {*}$route_args

# Repair antennas as the flow does
set rounds 0
while {[check_antennas] && $rounds < 2} {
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

extract_corners eco
read_corners eco
report_state "After the ECO"
