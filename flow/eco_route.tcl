# Binner ECO: route the repaired database again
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
# Where the route leaves markers, the nets at the markers, those of the cells
# around them and those whose guides pass by them are routed again, with a
# wider margin each pass, for as long as a pass lowers the count; the router
# cannot move a net that kept its wire without a guide, so each pass gives
# these nets their saved guides back. Markers that no pass removes stay in
# the router's report, and sign-off's DRC and LVS judge the layout.
#
# Why not more: in eco-16 (commit 9915b8a) the first pass left 42 markers on
# the base, Metal2 shorts and spacing at via landings, and passes over 203,
# 384 and 861 nets and a route of every signal net from the saved guides
# each ended at the same 42, at the same boxes, after about an hour and a
# half of routing in all (revision B: 62, then 64). In the GDS written after them (run drc17),
# four of those boxes read had no shape of the marker's second net within
# 0.6 um. Routing every signal net again in one call stays as a choice
# (BINNER_ECO_FULL=1), as the rounds up to eco4-11 did with clean routes: at
# a marker that the router cannot remove it runs all its iterations.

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

# The signal nets of the standard cells that overlap any of boxes (database
# units, {x0 y0 x1 y1} each) grown by margin (um)
proc eco_nets_near {boxes margin} {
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
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $reach}]
    set x1 [expr {$x1 + $reach}]
    set y0 [expr {$y0 - $reach}]
    set y1 [expr {$y1 + $reach}]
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

# The nets of the standard cells that lie within margin (um) of a changed cell
proc eco_neighbour_nets {cells margin} {
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [eco_nets_near $boxes $margin]
}

# Every guide of every signal net, by net name: {layer via_layer box
# congested connected_to_term jumper} each
proc eco_guides_save {} {
  set saved [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set saved [$net getName] $guides
  }
  return $saved
}

proc eco_guides_restore {net saved} {
  $net clearGuides
  if {![dict exists $saved [$net getName]]} {
    error "ECO: no saved guide for net [$net getName]"
  }
  foreach entry [dict get $saved [$net getName]] {
    lassign $entry layer via_layer box congested term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] $congested]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }
}

# The markers, their nets and their boxes (database units) in a router report; a missing report,
# or a marker whose sources or box cannot be read, is an error
proc eco_route_markers {report} {
  if {![file exists $report]} {
    error "ECO: no router report $report"
  }
  set block [ord::get_db_block]
  set nets [dict create]
  set boxes {}
  set stream [open $report]
  set markers 0
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources] " "] {
        if {$source eq ""} continue
        if {![regexp {^(\w+):(.+)$} $source -> kind name]} {
          error "ECO: unread marker source '$source' in $report"
        }
        if {$kind eq "net"} {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
          }
          if {$net eq "NULL"} {
            error "ECO: marker net $name not in the design"
          }
          set name [$net getName]
          if {![$net isSpecial]} {
            dict set nets $name 1
          }
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set units [$block getDbUnitsPerMicron]
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
    }
  }
  close $stream
  if {[llength $boxes] != $markers} {
    error "ECO: $markers markers but [llength $boxes] boxes in $report"
  }
  return [list $markers $nets $boxes]
}

# The signal nets whose saved guides meet any of boxes (database units)
# grown by margin (um): the nets whose wires may pass by a marker without a
# pin near it
proc eco_nets_in_guides {saved boxes margin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set bin [expr {20 * $units}]
  set reach [expr {round($margin * $units)}]
  set grown {}
  set grid [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set box [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend grid $bx,$by $box
      }
    }
  }
  set nets [dict create]
  dict for {name guides} $saved {
    foreach entry $guides {
      lassign [lindex $entry 2] gx0 gy0 gx1 gy1
      set found 0
      for {set bx [expr {$gx0 / $bin}]} {$bx <= $gx1 / $bin && !$found} {incr bx} {
        for {set by [expr {$gy0 / $bin}]} {$by <= $gy1 / $bin && !$found} {incr by} {
          if {![dict exists $grid $bx,$by]} continue
          foreach box [dict get $grid $bx,$by] {
            lassign $box x0 y0 x1 y1
            if {$gx1 >= $x0 && $gx0 <= $x1 && $gy1 >= $y0 && $gy0 <= $y1} {
              set found 1
              break
            }
          }
        }
      }
      if {$found} {
        dict set nets $name 1
        break
      }
    }
  }
  return $nets
}

# Route the nets in names again from their saved guides; every other signal
# net keeps its wire and loses its guide. Returns the router's marker count.
proc eco_route_nets {names saved route_args report} {
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $names [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      eco_guides_restore $net $saved
      incr routed
    } else {
      $net clearGuides
    }
  }
  puts "ECO: $routed nets routed again"
  file delete -force $report
  detailed_route {*}$route_args -output_drc $report
  return [detailed_route_num_drvs]
}

# Route what changed; where markers are left, route the nets of the markers
# and of the cells around them again, in up to three passes with a wider
# margin each; where markers are still left, route every signal net again
# from its guide. Then repair antennas as the flow does.
proc eco_route {states_before} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/eco_route_drc.rpt
  if {[info exists ::env(BINNER_ECO_FULL)] && $::env(BINNER_ECO_FULL)} {
    puts "ECO: every signal net is routed again"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    file delete -force $report
    detailed_route -verbose 1 -output_drc $report
    puts "ECO: the route left [detailed_route_num_drvs] markers"
    eco_route_antennas $report
    return
  }
  lassign [eco_changes $states_before] changed cells
  set neighbours [eco_neighbour_nets $cells 2.0]
  set counts [dict create changed 0 clock 0 neighbour 0 kept 0]
  set names [dict create]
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
    if {$kind ne "kept"} {
      dict set names $name 1
    }
  }
  puts "ECO: [llength $cells] cells changed; nets routed again: [dict get $counts changed] changed,\
    [dict get $counts clock] clock, [dict get $counts neighbour] beside changed cells;\
    [dict get $counts kept] kept"

  # The guides of the routed source, and those of the incremental global
  # route for the changed nets
  set saved [eco_guides_save]
  # In eco-14 the partial route fell from 19,786 markers to 47 in seven
  # iterations and stayed at 42 to 62 through the thirteen after them, which
  # took most of its 81 minutes; a pass stops after its eighth iteration
  set route_args [list -verbose 1 -droute_end_iter 8]
  set markers [eco_route_nets $names $saved $route_args $report]
  set pass 1
  foreach margin {2.0 5.0 10.0} {
    if {$markers == 0} break
    lassign [eco_route_markers $report] counted marker_nets boxes
    if {$counted != $markers} {
      puts "ECO: the router counts $markers markers, its report $counted"
    }
    set names [dict merge $marker_nets [eco_nets_near $boxes $margin] \
      [eco_nets_in_guides $saved $boxes $margin]]
    incr pass
    puts "ECO: pass $pass: $markers markers on [dict size $marker_nets] nets;\
      [dict size $names] nets with a pin or a guide within $margin um of them routed again"
    set before $markers
    set markers [eco_route_nets $names $saved $route_args $report]
    if {$markers >= $before} {
      puts "ECO: pass $pass left $markers markers of $before; no further pass"
      break
    }
  }
  puts "ECO: the route left $markers markers after $pass passes (report $report)"
  eco_route_antennas $report $saved
}

# Repair antennas as the flow does, and route what the repair changed. In
# eco-17b the partial route left every net but those of its last pass
# without a guide; the repair gave 26 nets diodes, the route after it ended
# with 12,400 um less wire than the one before, and the step stopped on
# unrouted nets (which nets was not read). With saved, every signal net gets
# its saved guide back first, as after eco-16's route of every net, whose
# antenna rounds ended routed; a net made after the guides were saved keeps
# its own.
proc eco_route_antennas {report {saved {}}} {
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    if {[dict size $saved] > 0} {
      set restored 0
      foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [dict exists $saved [$net getName]]} {
          eco_guides_restore $net $saved
          incr restored
        }
      }
      puts "ECO: saved guides written back to $restored nets for the antenna repair"
    }
    repair_antennas
    detailed_route -verbose 1 -output_drc $report
    incr rounds
  }
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} {
      if {$unrouted < 20} {
        puts "ECO: net [$net getName] has no wire"
      }
      incr unrouted
    }
  }
  puts "ECO: $unrouted nets of two or more pins without a wire after $rounds antenna rounds"
}
