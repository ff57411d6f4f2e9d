# Binner SRAM output and port registers

# Global placement leaves the SRAM DOUT registers and the port registers far
# from their pins (specification, Memories and Clocks sections), so they are
# placed here on legal sites next to the pins and kept FIRM from here on.

# Read a placed database instead when given one, and only report distances
set report_only [info exists ::env(BINNER_REGISTERS_ODB)]
if {$report_only} {
  read_db $::env(BINNER_REGISTERS_ODB)
}

set block [ord::get_db_block]
set dout_reach 60.0
set port_reach 100.0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# Return the input pins that a net reaches past buffers and delay cells,
# which repair adds after this script has run
proc sinks {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match {*_buf_*} [[$inst getMaster] getName]] || [string match {*_dlygate*} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend result {*}[sinks [$output getNet]]
        }
      }
    } else {
      lappend result $iterm
    }
  }
  return $result
}

# Find the DOUT registers: the flop whose D pin each DOUT net drives
set registers {}
set facing {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [lindex [split [$inst getName] .] 0]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match {?_DOUT*} $pin]} continue
    set net [$iterm getNet]
    set flop ""
    if {$net ne "NULL"} {
      foreach load [sinks $net] {
        if {[[$load getMTerm] getName] eq "D" && [is_flop [$load getInst]]} {
          set flop [$load getInst]
        }
      }
    }
    if {$flop eq ""} {
      utl::error FLW 940 "$macro $pin drives no register D pin"
    }
    lassign [center [$iterm getBBox]] x y
    set side [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? "north" : "south"}]
    set edge [expr {$side eq "north" ? [$box yMax] : [$box yMin]}]
    dict set facing $flop [list $side $edge]
    set group "$macro [lindex [split $pin \[] 0]"
    dict lappend registers $flop [list $group D $x $y $dout_reach $net]
  }
}
puts "DOUT registers: [dict size $registers]"

# Order objects by name, because their handles are memory addresses that
# change from run to run and would change the placement with them
proc by_name {objects} {
  set named [dict create]
  foreach object $objects {
    dict set named [$object getName] $object
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# Find the port registers. An input lands in the first flops that its net
# reaches through at most three cells (the skid buffer puts an inverter and
# a select ahead of its slots); a control input that reaches more than eight
# is left to the placer. An output leaves from the flop that drives it, past
# inverters and buffers. Scan ports are left out, because their flops are
# the chains' ends in the middle of the data path.
set die [$block getDieArea]
proc port_side {die x y} {
  set gaps [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  return [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [string match scan_* $name] || $name eq "clk"} continue
  lassign [center [$bterm getBBox]] x y
  set group "[port_side $die $x $y] [string tolower [$bterm getIoType]]s"

  if {[$bterm getIoType] eq "INPUT"} {
    set flops {}
    set nets [list $net]
    for {set depth 0} {$depth < 3 && [llength $flops] == 0} {incr depth} {
      set next {}
      foreach level_net $nets {
        foreach iterm [sinks $level_net] {
          set inst [$iterm getInst]
          if {[is_flop $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
              lappend flops $inst
            }
          } elseif {![[$inst getMaster] isBlock]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set nets [by_name $next]
    }
    set flops [by_name $flops]
    set pin D
  } else {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && ![is_flop [$driver getInst]]} {
      set inputs [lmap term [[$driver getInst] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} break
      set driver [[[lindex $inputs 0] getNet] getFirstOutput]
    }
    set flops [expr {$driver ne "NULL" && [is_flop [$driver getInst]] ? [list [$driver getInst]] : {}}]
    set pin Q
  }

  if {[llength $flops] == 0 || [llength $flops] > 8} {
    lappend unplaced [format "%s (%d flops)" $name [llength $flops]]
    continue
  }
  foreach flop $flops {
    dict lappend registers $flop [list $group $pin $x $y $port_reach ""]
  }
}
puts "Port registers: [expr {[dict size $registers] - [dict size $facing]}]"
puts "Ports left to the placer: [join $unplaced {, }]"

# Measure each register's pin against the pin it serves
proc distances {registers} {
  set table {}
  dict for {flop uses} $registers {
    foreach use $uses {
      lassign $use group pin x y reach net
      if {[$flop getPlacementStatus] eq "NONE" || [$flop getPlacementStatus] eq "UNPLACED"} continue
      lassign [center [[$flop findITerm $pin] getBBox]] flop_x flop_y
      set buffered [expr {$net eq "" ? "-" : [[$flop findITerm $pin] getNet] ne $net}]
      dict lappend table $group [list [um [expr {abs($flop_x - $x) + abs($flop_y - $y)}]] $reach [$flop getName] $buffered]
    }
  }
  return $table
}

proc report_distances {registers title} {
  set over 0
  puts $title
  puts [format "  %-22s %6s %9s %9s %6s %9s  %s" group count median max over buffered farthest]
  dict for {group entries} [distances $registers] {
    set sorted [lsort -real -index 0 $entries]
    set count [llength $sorted]
    lassign [lindex $sorted end] farthest reach name
    set median [lindex $sorted [expr {$count / 2}] 0]
    set beyond 0
    set buffered -
    foreach entry $sorted {
      if {[lindex $entry 0] > [lindex $entry 1]} {
        incr beyond
      }
      if {[lindex $entry 3] ne "-"} {
        set buffered [expr {($buffered eq "-" ? 0 : $buffered) + [lindex $entry 3]}]
      }
    }
    incr over $beyond
    puts [format "  %-22s %6d %9.1f %9.1f %6d %9s  %s" $group $count $median $farthest $beyond $buffered $name]
  }
  return $over
}

if {$report_only} {
  report_distances $registers "Register distances in [file tail $::env(BINNER_REGISTERS_ODB)] (um, pin to pin, Manhattan)"
  exit
}

# Collect the free row segments, less hard blockages and macros
set site_width 0
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site_width [[$row getSite] getWidth]
  set height [[$row getSite] getHeight]
  dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set taken {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend taken [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    lappend taken [$inst getBBox]
  }
}
set used {}
dict for {y segments} $rows {
  set intervals {}
  foreach box $taken {
    if {[$box yMin] < $y + $height && [$box yMax] > $y} {
      lappend intervals [list [$box xMin] [$box xMax]]
    }
  }
  dict set used $y $intervals
}

# Return the nearest free spot of a row to x, or {} when none is wide enough
proc nearest_spot {segments intervals target width site_width} {
  set best {}
  foreach segment $segments {
    lassign $segment low high orient
    set gaps {}
    set cursor $low
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval from to
      if {$from > $cursor} {
        lappend gaps $cursor [expr {min($from, $high)}]
      }
      set cursor [expr {max($cursor, $to)}]
    }
    lappend gaps $cursor $high
    foreach {gap_low gap_high} $gaps {
      set gap_low [expr {$low + ($gap_low - $low + $site_width - 1) / $site_width * $site_width}]
      if {$gap_high - $gap_low < $width} continue
      set x [expr {max($gap_low, min($target, $gap_high - $width))}]
      set x [expr {$gap_low + ($x - $gap_low) / $site_width * $site_width}]
      if {$best eq "" || abs($x - $target) < abs([lindex $best 0] - $target)} {
        set best [list $x $orient]
      }
    }
  }
  return $best
}

# Place each register at the free site nearest its pins, DOUT registers only
# on the channel side of their macro. One free site is kept to the right of
# each, so that a resize to the next drive strength still fits.
set order {}
dict for {flop uses} $registers {
  set sum_x 0
  set sum_y 0
  foreach use $uses {
    incr sum_x [lindex $use 2]
    incr sum_y [lindex $use 3]
  }
  lappend order [list $flop [expr {$sum_x / [llength $uses]}] [expr {$sum_y / [llength $uses]}] [lindex $uses 0 1]]
}
set row_ys [lsort -integer [dict keys $rows]]
set search [ord::microns_to_dbu 150.0]
foreach entry [lsort -integer -index 1 $order] {
  lassign $entry flop target_x target_y pin
  set master [$flop getMaster]
  set pin_box [[$master findMTerm $pin] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set width [expr {[$master getWidth] + $site_width}]
  set best {}
  foreach y $row_ys {
    if {abs($y + $height / 2 - $target_y) > $search} continue
    if {[dict exists $facing $flop]} {
      lassign [dict get $facing $flop] side edge
      if {($side eq "north" && $y < $edge) || ($side eq "south" && $y + $height > $edge)} continue
    }
    set spot [nearest_spot [dict get $rows $y] [dict get $used $y] [expr {$target_x - $pin_x}] $width $site_width]
    if {$spot eq ""} continue
    set cost [expr {abs([lindex $spot 0] + $pin_x - $target_x) + abs($y + $height / 2 - $target_y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $y {*}$spot]
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "No free site within 150 um for [$flop getName]"
  }
  lassign $best cost y x orient
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  dict lappend used $y [list $x [expr {$x + $width}]]
}

# Report, and stop on any register beyond its reach
set over [report_distances $registers "Register distances as placed (um, pin to pin, Manhattan)"]
if {$over > 0} {
  utl::error FLW 942 "$over registers lie beyond their reach"
}

# No cell between row_table_1 and row_table_0 during global placement: a
# clip lane placed there straddles row M, whose macros block Metal1 to
# Metal4, and its paths cross the row through the gap west of row_table_1
# (full-13: clip lane 3, -0.971 ns at global route; with this blockage, run
# exp-block, -0.249 ns on another path; run record A release run from an
# empty build folder, and clip lane 3 across the middle row). The box is the
# space between the two macros, rounded down to whole microns, and
# flow/connect_supplies.tcl removes it after global placement.
set lane_block [ord::get_db_block]
set lower_box [[$lane_block findInst row_table_1.sram] getBBox]
set upper_box [[$lane_block findInst row_table_0.sram] getBBox]
set lane_dbu [$lane_block getDbUnitsPerMicron]
set lane_box {}
foreach value [list [expr {max([$lower_box xMin], [$upper_box xMin])}] [$lower_box yMax] \
                   [expr {min([$lower_box xMax], [$upper_box xMax])}] [$upper_box yMin]] {
  lappend lane_box [expr {int(floor(double($value) / $lane_dbu)) * $lane_dbu}]
}
set ::binner_gp_blockage [odb::dbBlockage_create $lane_block {*}$lane_box NULL]
puts "Global placement blockage between row_table_1 and row_table_0: [lmap v $lane_box {expr {$v / $lane_dbu}}] um"
