# Binner ECO: register clock balance on the extracted tree

# The balance after the tree works on placement estimates, and the routed
# tree arrives apart: at route-10 the free branch below the middle SRAM row
# reached its registers 0.25 to 0.45 ns ahead of the gated units at the slow
# corner, while every gated branch but the ingress one lay within 0.22 ns.
# This balance, on the extracted parasitics of the routed tree, delays each
# subtree that arrives early of the window below the latest register, and
# then each register left early on its own. Every delay cell is chosen by
# trying each cell of the table in place and timing the registers behind it.
# The cells sit beside the cells they feed, so their nets are short, and each
# net that they make gets an estimated wire load. The SRAM clock lead is then
# trimmed again, since the registers' mean moves up.
source $::env(BINNER_ROOT)/flow/clock_arrivals.tcl

proc eco_balance_clock {window nets_before} {
  set ::binner_window $window
  # Number the new delay cells after the tree's own
  set ::binner_balance_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkbuf_balance_([0-9]+)$} [$inst getName] -> number]} {
      set ::binner_balance_count [expr {max($::binner_balance_count, [scan $number %d] + 1)}]
    }
  }
  set first $::binner_balance_count
  eco_speed_late_subtrees 0.99
  lassign [binner_tree_spread] slow_spread fast_spread slow_latest fast_latest
  lassign [binner_balance_targets] ::binner_slow_target ::binner_fast_target
  puts [format "ECO clock: spread %.3f ns slow, %.3f ns fast; window tops %.3f ns slow, %.3f ns fast (latest %.3f and %.3f)" \
    $slow_spread $fast_spread $::binner_slow_target $::binner_fast_target $slow_latest $fast_latest]
  foreach top [binner_tree_tops] {
    eco_balance_node $top
  }
  lassign [binner_tree_spread] slow_spread fast_spread
  puts [format "ECO clock: spread after the subtrees: %.3f ns slow, %.3f ns fast, %d delay cells" \
    $slow_spread $fast_spread [expr {$::binner_balance_count - $first}]]
  puts "ECO clock: registers delayed alone: [eco_balance_registers]"
  eco_estimate_new_nets $nets_before
  eco_report_earliest 10
  lassign [binner_tree_spread] slow_spread fast_spread
  puts [format "ECO clock: spread after balance: %.3f ns slow, %.3f ns fast, %d delay cells" \
    $slow_spread $fast_spread [expr {$::binner_balance_count - $first}]]
  puts [format "ECO clock: SRAM clock lead before trim: %.3f ns" [binner_macro_lead]]
  binner_trim_macro_lead $::env(BINNER_MACRO_LEAD) [list eco_estimate_new_nets $nets_before]
}

# How far a span {slow_min slow_max fast_min fast_max} lies inside both
# windows: negative when it reaches out of either
proc eco_window_score {span} {
  lassign $span slow_min slow_max fast_min fast_max
  lassign $::binner_window slow_window fast_window
  return [expr {min($slow_min - ($::binner_slow_target - $slow_window), $::binner_slow_target - $slow_max,
                    $fast_min - ($::binner_fast_target - $fast_window), $::binner_fast_target - $fast_max)}]
}

proc eco_register_span {iterm} {
  lassign [binner_corner_arrivals [binner_iterm_pin $iterm]] slow fast
  return [list $slow $slow $fast $fast]
}

proc eco_remove_clock_cell {inst} {
  set input [binner_clock_input $inst]
  set output [binner_clock_output $inst]
  set input_net [$input getNet]
  set output_net [$output getNet]
  foreach iterm [$output_net getITerms] {
    if {$iterm ne $output} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Up to three delay cells ahead of a load pin, each chosen by trying every
# cell of the table in place and timing the registers that it delays, so that
# no table of delays is needed. A cell is kept only if it brings them further
# into the windows. The measure command gives their span.
proc eco_trial_chain {load measure} {
  set cells {}
  foreach {cell slow fast} $::binner_balance_cells {
    lappend cells $cell
  }
  set best_score [eco_window_score [{*}$measure]]
  set added 0
  while {$added < 3 && $best_score < 0} {
    set name clkbuf_balance_$::binner_balance_count
    incr ::binner_balance_count
    set inst [binner_insert_clock_cell [lindex $cells 0] $load $name]
    set best_cell ""
    set best_trial $best_score
    foreach cell $cells {
      eco_swap_master $inst $cell
      set trial [eco_window_score [{*}$measure]]
      if {$trial > $best_trial + 0.002} {
        set best_trial $trial
        set best_cell $cell
      }
    }
    if {$best_cell eq ""} {
      eco_remove_clock_cell $inst
      break
    }
    eco_swap_master $inst $best_cell
    set best_score $best_trial
    set load [binner_clock_input $inst]
    incr added
  }
  return $added
}

# Delay a subtree into the windows, from the top down. A subtree whose own
# registers spread wider than a window is split into its branches; the
# registers left early on a leaf are delayed alone afterwards.
proc eco_balance_node {inst} {
  set span [binner_tree_span $inst]
  if {[llength $span] == 0 || [eco_window_score $span] >= 0} {
    return
  }
  lassign $span slow_min slow_max fast_min fast_max
  lassign $::binner_window slow_window fast_window
  lassign [binner_tree_loads [[binner_clock_output $inst] getNet]] registers cells
  set wide [expr {$slow_max - $slow_min > $slow_window || $fast_max - $fast_min > $fast_window}]
  if {$wide && [llength $cells] > 0} {
    foreach cell $cells {
      eco_balance_node $cell
    }
    return
  }
  if {$slow_max >= $::binner_slow_target || $fast_max >= $::binner_fast_target} {
    return
  }
  eco_trial_chain [binner_clock_pin_input $inst] [list binner_tree_span $inst]
}

# Each register still early of both windows: a buffer of its own beside it,
# so that no delay cell drives a clock pin, and a tried chain ahead of that
proc eco_balance_registers {} {
  set delayed 0
  foreach inst [binner_tree_cells] {
    lassign [binner_tree_loads [[binner_clock_output $inst] getNet]] registers cells
    foreach iterm $registers {
      lassign [eco_register_span $iterm] slow - fast -
      lassign $::binner_window slow_window fast_window
      if {$slow >= $::binner_slow_target - $slow_window && $fast >= $::binner_fast_target - $fast_window} continue
      set name clkbuf_balance_$::binner_balance_count
      incr ::binner_balance_count
      set own [binner_insert_clock_cell sg13g2_buf_4 $iterm $name]
      if {[eco_window_score [eco_register_span $iterm]] < [eco_window_score [list $slow $slow $fast $fast]]} {
        eco_remove_clock_cell $own
        continue
      }
      eco_trial_chain [binner_clock_input $own] [list eco_register_span $iterm]
      incr delayed
    }
  }
  return $delayed
}

# Late subtrees first. A delay cell can only be added, so one late leaf sets
# the window top for all: in revision B's eco2-11, 35 registers behind five
# leaves of the lower channel arrived 0.10 to 0.17 ns after the other 99.7%
# (3.17 to 3.30 ns at the slow corner), each behind a delay cell of the tree
# stage's balance, and the next round would have delayed 833 registers alone
# to meet them. Each delay cell of the tree whose registers reach above the
# given quantile of the arrivals at either corner is tried with every faster
# cell of the table in place, and the one that brings its registers furthest
# into the windows below that quantile is kept.
proc eco_speed_late_subtrees {quantile} {
  binner_tree_spread
  set slow {}
  set fast {}
  foreach {late early} $::binner_arrival_pairs {
    lappend slow $late
    lappend fast $early
  }
  set index [expr {int($quantile * ([llength $slow] - 1))}]
  set ::binner_slow_target [lindex [lsort -real $slow] $index]
  set ::binner_fast_target [lindex [lsort -real $fast] $index]
  puts [format "ECO clock: %.3f quantile of the register arrivals %.3f ns slow, %.3f ns fast" \
    $quantile $::binner_slow_target $::binner_fast_target]
  set cells {}
  foreach {cell delay_slow delay_fast} $::binner_balance_cells {
    lappend cells $cell
  }
  set swapped 0
  foreach inst [binner_tree_cells] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf_balance_* [$inst getName]] || [lsearch -exact $cells $master] < 0} continue
    set span [binner_tree_span $inst]
    if {[llength $span] == 0} continue
    lassign $span - slow_max - fast_max
    if {$slow_max <= $::binner_slow_target && $fast_max <= $::binner_fast_target} continue
    set best_cell $master
    set best_score [eco_window_score $span]
    foreach cell [lrange $cells 0 [expr {[lsearch -exact $cells $master] - 1}]] {
      eco_swap_master $inst $cell
      set score [eco_window_score [binner_tree_span $inst]]
      if {$score > $best_score + 0.002} {
        set best_score $score
        set best_cell $cell
      }
    }
    eco_swap_master $inst $best_cell
    # A cell that an earlier round put ahead of one register alone is tried
    # without it too, where its input net can take the register
    lassign [binner_tree_loads [[binner_clock_output $inst] getNet]] registers below
    set input_loads [llength [binner_tree_fanout [[binner_clock_input $inst] getNet]]]
    if {[llength $registers] == 1 && [llength $below] == 0 && $input_loads <= 8} {
      set register [lindex $registers 0]
      set name [$inst getName]
      eco_remove_clock_cell $inst
      set score [eco_window_score [eco_register_span $register]]
      if {$score > $best_score + 0.002} {
        puts [format "ECO clock: late register behind %s (%.3f ns slow, %.3f ns fast) now without it" \
          $name $slow_max $fast_max]
        incr swapped
        continue
      }
      set inst [binner_insert_clock_cell $best_cell $register ${name}_r]
    }
    if {$best_cell ne $master} {
      puts [format "ECO clock: late subtree of %s (%.3f ns slow, %.3f ns fast) now %s for %s" \
        [$inst getName] $slow_max $fast_max $best_cell $master]
      incr swapped
    }
  }
  lassign [binner_tree_spread] slow_spread fast_spread
  puts [format "ECO clock: %d late subtrees sped up; spread %.3f ns slow, %.3f ns fast" $swapped $slow_spread $fast_spread]
  return $swapped
}

# The loads of a clock net that count against the fanout limit
proc binner_tree_fanout {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    lappend loads $iterm
  }
  return $loads
}

# The earliest registers at the slow corner, with both corners' arrivals
proc eco_report_earliest {count} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    lappend arrivals [list [get_full_name $pin] {*}[binner_corner_arrivals $pin]]
  }
  foreach entry [lrange [lsort -real -index 1 $arrivals] 0 [expr {$count - 1}]] {
    lassign $entry name slow fast
    puts [format "ECO clock: early register %s %.3f ns slow, %.3f ns fast" $name $slow $fast]
  }
}
