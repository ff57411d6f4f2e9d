# Binner ECO: route again only what the repair changed
#
# The router routes every net that has a guide and keeps the wire of a net
# without one. So the nets that the repair changed lose their wires and keep
# their guides, and every other net keeps its wire and loses its guide. Three
# kinds of net are routed again with the changed ones:
# - every clock net: with the clock wires kept, a trial on full-13's routed
#   base (exp-reroute, 229 nets routed again) stayed at 216 to 227 markers,
#   each of them on a clock net (125 Metal1 spacing markers against the supply
#   rails, 100 Metal2 spacing markers against signal nets); with the clock
#   nets routed as well, the same trial reached zero markers in its fourth
#   iteration;
# - the nets of the cells beside a new, moved or resized cell, whose pin
#   access may now meet the new cell's pins;
# - none else: a net whose wire reaches a pin off the track grid with an
#   extended end came back diagonal (DRT-1010) only in sessions that had
#   extracted, which this one does not.
# Where the partial route leaves markers, every signal net is routed again
# from a new global route, as each ECO round did before.

# Each cell's master, place and connections
proc eco_cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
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

# The nets whose cells or pins changed, and the cells that are new or whose
# master, place or connections changed: {nets cells}
proc eco_changes {states_before} {
  set block [ord::get_db_block]
  set states_after [eco_cell_states]
  set nets [dict create]
  set cells {}
  dict for {name state} $states_after {
    if {[dict exists $states_before $name]} {
      set before [dict get $states_before $name]
      if {$before eq $state} {
        continue
      }
      foreach {mterm net} [lrange $before 3 end] {
        dict set nets $net 1
      }
    }
    lappend cells [$block findInst $name]
    foreach {mterm net} [lrange $state 3 end] {
      dict set nets $net 1
    }
  }
  dict for {name state} $states_before {
    if {![dict exists $states_after $name]} {
      foreach {mterm net} [lrange $state 3 end] {
        dict set nets $net 1
      }
    }
  }
  return [list $nets $cells]
}

# The nets of the standard cells that lie within margin (um) of a changed cell
proc eco_neighbour_nets {cells margin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set bin [expr {20 * $units}]
  set grid [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend grid $bx,$by $inst
      }
    }
  }
  set reach [expr {round($margin * $units)}]
  set nets [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $grid $bx,$by]} continue
        foreach other [dict get $grid $bx,$by] {
          set obox [$other getBBox]
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set nets [$net getName] 1
            }
          }
        }
      }
    }
  }
  return $nets
}

# Markers in a router report; a missing report is an error
proc eco_route_markers {report} {
  if {![file exists $report]} {
    error "ECO: no router report $report"
  }
  set count 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $stream
  return $count
}

proc eco_route_all {route_args} {
  set block [ord::get_db_block]
  global_route
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}

# Route what changed, fall back to routing every net where markers are left,
# then repair antennas as the flow does
proc eco_route {states_before} {
  set block [ord::get_db_block]
  lassign [eco_changes $states_before] changed cells
  set neighbours [eco_neighbour_nets $cells 2.0]
  set counts [dict create changed 0 clock 0 neighbour 0 kept 0]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $changed $name]} {
      set kind changed
    } elseif {[$net getSigType] eq "CLOCK"} {
      set kind clock
    } elseif {[dict exists $neighbours $name]} {
      set kind neighbour
    } else {
      set kind kept
    }
    dict incr counts $kind
    if {$kind eq "kept"} {
      $net clearGuides
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [llength $cells] cells changed; nets routed again: [dict get $counts changed] changed,\
    [dict get $counts clock] clock, [dict get $counts neighbour] beside changed cells;\
    [dict get $counts kept] kept"

  set report $::env(REPORTS_DIR)/eco_route_drc.rpt
  set route_args [list -output_drc $report -verbose 1]
  file delete -force $report
  detailed_route {*}$route_args -droute_end_iter 20
  set markers [eco_route_markers $report]
  if {$markers > 0} {
    puts "ECO: the partial route left $markers markers; every signal net is routed again"
    file delete -force $report
    eco_route_all $route_args
  } else {
    puts "ECO: the partial route left no marker"
  }
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
}
