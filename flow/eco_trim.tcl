# Binner clock trim: the last ECO step on the routed database
#
# The rounds' clock balance walks the register tree from the top: a late
# subtree is sped up before the single-register delay cells below it are
# read, so a register that an earlier round delayed alone keeps its offset
# to the other registers of its leaf once the subtree above it moves up. In
# eco-18's third round on the base, seven registers (active_1.dout[27] to
# [34]) sat 0.137 ns behind the other loads of their leaf buffer on
# sg13g2_buf_4 cells of an earlier round, and set the clock report's spread
# at 0.266 ns, where the 0.1st to the 99.9th percentile of the 13,045
# registers spanned 0.182 ns (run trim-diag, run record The clock trim).
#
# This step reads the last round's routed database and its extracted
# parasitics and:
# - takes out each single-register delay cell ahead of a register that
#   lies above the slow window (the earliest register plus the goal), or
#   gives it a faster master of the balance's table, where the register
#   then stays inside the other registers' span at the slow corner and
#   within the goal of the latest at the fast one, and the worst setup and
#   hold slacks stay at or above the lower of their value before and their
#   margin; and gives such a cell ahead of a register below the window
#   under the latest register a slower master, on the same terms;
# - resizes, or buffers where no larger size exists, the drivers of pins
#   over their slew or capacitance limit as extracted;
# - routes only the nets that it changed and those of the cells beside a
#   new or resized cell, keeping every other wire, clock wires included.
# It adds no delay cell and moves no cell but those that it resizes or adds.
# Where it changes nothing, the database passes through as it is.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(BINNER_ECO_SOURCE)
read_db $source_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(BINNER_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(BINNER_ROOT)/flow/eco_sizing.tcl
source $::env(BINNER_ROOT)/flow/eco_route.tcl
source $::env(BINNER_ROOT)/flow/eco_clock.tcl
source $::env(BINNER_ROOT)/flow/extract_corners.tcl
read_corners eco_source

# Spread goal at both corners, 50 ps inside the clock report's 250 ps, and
# the slack margins below which a trim may not take a path
set goal 0.20
set setup_margin 0.05
set hold_margin 0.02

proc trim_slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Every register's clock pin with its slow and fast arrival: {iterm slow fast} each
proc trim_arrivals {} {
  set rows {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lassign [binner_corner_arrivals $pin] slow fast
    lappend rows [list $iterm $slow $fast]
  }
  if {[llength $rows] < 1000} {
    error "trim: only [llength $rows] register clock pins found"
  }
  return $rows
}

proc trim_state {label} {
  set rows [trim_arrivals]
  set slow [lmap row $rows {lindex $row 1}]
  set fast [lmap row $rows {lindex $row 2}]
  lassign [trim_slacks] setup hold
  # The counts below need the checks' report first (the fanout count
  # crashed the timer without it)
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts [format "Trim, %s: setup %.3f ns, hold %.3f ns, %d slew, capacitance and fanout violations, register spread %.3f ns slow, %.3f ns fast, SRAM clock lead %.3f ns" \
    $label $setup $hold $electrical \
    [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] \
    [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}] [binner_macro_lead]]
  return $rows
}

# The single-register delay cell that drives a register's clock pin, or ""
proc trim_own_cell {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match clkbuf_balance_* [$inst getName]]} {
    return ""
  }
  lassign [binner_tree_loads [[binner_clock_output $inst] getNet]] registers cells
  if {[llength $registers] != 1 || [llength $cells] != 0} {
    return ""
  }
  return $inst
}

# Whether a register's new arrivals keep it inside the window, and the
# slacks above their floors
proc trim_accepts {iterm window floors} {
  lassign $window slow_low fast_low
  lassign $floors setup_floor hold_floor
  lassign [binner_corner_arrivals [binner_iterm_pin $iterm]] slow fast
  lassign [trim_slacks] setup hold
  return [expr {$slow >= $slow_low && $fast >= $fast_low && $setup >= $setup_floor && $hold >= $hold_floor}]
}

# Give a single-register cell ahead of an early register a slower master
# of the balance's table, the first that brings the register into the
# window {slow_low slow_high fast_high} with the slacks above their floors.
# Returns the new master's name, or "".
proc trim_slow_down {inst iterm window floors} {
  lassign $window slow_low slow_high fast_high
  lassign $floors setup_floor hold_floor
  set master [[$inst getMaster] getName]
  set cells {}
  foreach {cell slow fast} $::binner_balance_cells {
    lappend cells $cell
  }
  foreach cell [lrange $cells [expr {[lsearch -exact $cells $master] + 1}] end] {
    if {![eco_swap_master $inst $cell]} continue
    lassign [binner_corner_arrivals [binner_iterm_pin $iterm]] slow fast
    lassign [trim_slacks] setup hold
    if {$slow >= $slow_low && $slow <= $slow_high && $fast <= $fast_high
        && $setup >= $setup_floor && $hold >= $hold_floor} {
      return $cell
    }
  }
  eco_swap_master $inst $master
  return ""
}

# Take a single-register cell out, or give it a faster master. Returns
# "removed", the new master's name, or "" where neither is accepted.
proc trim_cell {inst iterm window floors} {
  set input [binner_clock_input $inst]
  set output [binner_clock_output $inst]
  set input_net [$input getNet]
  set output_net [$output getNet]
  # The register on the cell's input net, the cell left unconnected
  $iterm disconnect
  $input disconnect
  $iterm connect $input_net
  if {[trim_accepts $iterm $window $floors]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    return removed
  }
  $iterm disconnect
  $iterm connect $output_net
  $input connect $input_net
  set master [[$inst getMaster] getName]
  set cells {}
  foreach {cell slow fast} $::binner_balance_cells {
    lappend cells $cell
  }
  foreach cell [lrange $cells 0 [expr {[lsearch -exact $cells $master] - 1}]] {
    if {![eco_swap_master $inst $cell]} continue
    if {[trim_accepts $iterm $window $floors]} {
      return $cell
    }
  }
  eco_swap_master $inst $master
  return ""
}

# The markers of a router report that name a net of names: {count nets
# boxes}, with the marked nets and the boxes (database units) of those
# markers. A marker whose sources or box cannot be read is an error, and so
# is a count that differs from eco_route_markers'.
proc trim_markers_on {report names} {
  lassign [eco_route_markers $report] total
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set count 0
  set read 0
  set nets [dict create]
  set boxes {}
  set sources {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      set sources {}
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> text]} {
      foreach source [split [string trim $text] " "] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
          }
          if {$net ne "NULL" && ![$net isSpecial]} {
            lappend sources [$net getName]
          }
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      incr read
      set ours 0
      foreach name $sources {
        if {[dict exists $names $name]} {
          set ours 1
        }
      }
      if {$ours} {
        incr count
        foreach name $sources {
          dict set nets $name 1
        }
        lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
      }
    }
  }
  close $stream
  if {$read != $total} {
    error "trim: $total markers but $read boxes read in $report"
  }
  return [list $count $nets $boxes]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [eco_net_names]
set rows [trim_state "routed database"]
lassign [trim_slacks] setup_before hold_before
set floors [list [expr {min($setup_before, $setup_margin)}] [expr {min($hold_before, $hold_margin)}]]
remove_fillers
set states_before [eco_cell_states]
global_route -start_incremental

# Late registers behind cells of their own, latest first, in up to three
# passes while a pass changes something
set changed 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set slow_low [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
  set fast_high [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
  set window [list $slow_low [expr {$fast_high - $goal}]]
  set late {}
  foreach row $rows {
    if {[lindex $row 1] > $slow_low + $goal} {
      lappend late $row
    }
  }
  set late [lsort -real -decreasing -index 1 $late]
  set count 0
  set kept 0
  foreach row $late {
    lassign $row iterm slow fast
    set inst [trim_own_cell $iterm]
    set register [[$iterm getInst] getName]
    if {$inst eq ""} {
      incr kept
      if {$kept <= 20} {
        puts [format "Trim: late register %s (%.3f ns slow, %.3f ns fast) has no delay cell of its own" $register $slow $fast]
      }
      continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set result [trim_cell $inst $iterm $window $floors]
    if {$result eq ""} {
      incr kept
      puts [format "Trim: late register %s (%.3f ns slow, %.3f ns fast) keeps %s (%s)" $register $slow $fast $name $master]
      continue
    }
    lassign [binner_corner_arrivals [binner_iterm_pin $iterm]] new_slow new_fast
    if {$result eq "removed"} {
      puts [format "Trim: %s (%s) taken out ahead of %s: %.3f to %.3f ns slow, %.3f to %.3f ns fast" \
        $name $master $register $slow $new_slow $fast $new_fast]
    } else {
      puts [format "Trim: %s now %s for %s ahead of %s: %.3f to %.3f ns slow, %.3f to %.3f ns fast" \
        $name $result $master $register $slow $new_slow $fast $new_fast]
    }
    incr count
  }
  # Early registers behind cells of their own, earliest first, against the
  # window below the latest register
  set rows_now [trim_arrivals]
  set slow_high [tcl::mathfunc::max {*}[lmap row $rows_now {lindex $row 1}]]
  set fast_high [tcl::mathfunc::max {*}[lmap row $rows_now {lindex $row 2}]]
  set early {}
  foreach row $rows_now {
    if {[lindex $row 1] < $slow_high - $goal} {
      lappend early $row
    }
  }
  set early [lsort -real -increasing -index 1 $early]
  set slowed 0
  foreach row $early {
    lassign $row iterm slow fast
    set inst [trim_own_cell $iterm]
    if {$inst eq ""} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set result [trim_slow_down $inst $iterm [list [expr {$slow_high - $goal}] $slow_high $fast_high] $floors]
    if {$result eq ""} continue
    lassign [binner_corner_arrivals [binner_iterm_pin $iterm]] new_slow new_fast
    puts [format "Trim: %s now %s for %s ahead of early %s: %.3f to %.3f ns slow, %.3f to %.3f ns fast" \
      $name $result $master [[$iterm getInst] getName] $slow $new_slow $fast $new_fast]
    incr slowed
  }
  puts "Trim pass $pass: [llength $late] registers above the slow window, $count trimmed, $kept kept;\
    [llength $early] below it, $slowed slowed"
  incr count $slowed
  incr changed $count
  if {$count == 0} break
  set rows [trim_state "after pass $pass"]
}

# Pins over their slew or capacitance limit as extracted: resize the driver,
# or buffer it where it has no larger size, against a 5% margin
set ::eco_limit_margin 1.0
set resized [eco_size_for_limits 2]
set ::eco_weak_margin 0.95
set buffered [eco_buffer_weak_drivers $nets_before]
puts "Trim: $resized drivers resized and $buffered buffered for slew and capacitance"
incr changed [expr {$resized + $buffered}]
lassign [trim_slacks] setup hold
if {$setup < [lindex $floors 0] || $hold < [lindex $floors 1]} {
  puts [format "Trim: setup %.3f ns and hold %.3f ns after the electrical repair, below their floors %.3f and %.3f ns" \
    $setup $hold {*}$floors]
}

if {$changed == 0} {
  puts "Trim: nothing to change; the database passes through"
  file copy -force $source_dir/6_final.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
  exit
}
trim_state "before routing"

# Legalize the new and resized cells only; a resized cell that the flow
# holds (FIRM) may move for it and is held again after
set locked {}
set firm {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend firm $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $firm {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
global_route -end_incremental

# Route the changed nets and those beside a new or resized cell. The
# router also marks kept wires that it did not route: with every other wire
# kept, a trial of this step (run trim-trial) on eco-18's third round of revision B (one
# register resized, 23 nets routed) left 262 markers, and a pass over the
# 2,409 nets within 2 um of them rose to 9,958 in its first iteration and
# was stopped at 1,057. So only markers on a net that this step routed get
# a pass, over their nets and those within 1 um, in up to two passes; the
# others are counted and left to sign-off's DRC and LVS.
lassign [eco_changes $states_before] changed_nets cells
set names [dict merge $changed_nets [eco_neighbour_nets $cells 2.0]]
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    dict unset names $name
  }
}
puts "Trim: [llength $cells] cells changed; [dict size $names] nets routed again"
set report $::env(REPORTS_DIR)/trim_route_drc.rpt
set saved [eco_guides_save]
set route_args [list -verbose 1 -droute_end_iter 8]
set markers [eco_route_nets $names $saved $route_args $report]
lassign [trim_markers_on $report $names] relevant marker_nets boxes
puts "Trim: the route left $markers markers, $relevant on a net that this step routed"
foreach pass {2 3} {
  if {$relevant == 0} break
  set names [dict merge $names $marker_nets [eco_nets_near $boxes 1.0]]
  set markers [eco_route_nets $names $saved $route_args $report]
  set before $relevant
  lassign [trim_markers_on $report $names] relevant marker_nets boxes
  puts "Trim: pass $pass over [dict size $names] nets left $markers markers, $relevant on a net that this step routed"
  if {$relevant >= $before} break
}
eco_route_antennas $report $saved
check_antennas -report_file $::env(REPORTS_DIR)/trim_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "trim: the design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

extract_corners trim
read_corners trim
trim_state "routed and extracted"
