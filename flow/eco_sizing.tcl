# Binner ECO: repairs that keep each net's extracted wire

# A resized cell keeps its nets, so the extracted parasitics stay valid for
# every net that a size change touches; only the pin capacitances change. A
# buffer inserted by a repair makes new nets that no extraction has seen.
# These procedures fix slew and capacitance by resizing drivers first, and
# leave buffering to what a larger cell cannot mend.

# The cell families of the library by drive strength, smallest first, without
# the platform's cells that the flow does not use
proc eco_families {} {
  set dont_use {}
  if {[info exists ::env(DONT_USE_CELLS)]} {
    set dont_use $::env(DONT_USE_CELLS)
  }
  set families [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[lsearch -exact $dont_use $name] >= 0} continue
      if {[regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> family drive]} {
        dict lappend families $family [list $drive $name]
      }
    }
  }
  set sorted [dict create]
  dict for {family sizes} $families {
    dict set sorted $family [lmap size [lsort -integer -index 0 $sizes] {lindex $size 1}]
  }
  return $sorted
}

# The next larger cell of a master's family, or "" for the largest
proc eco_next_size {families master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family drive]
      || ![dict exists $families $family]} {
    return ""
  }
  set sizes [dict get $families $family]
  set index [lsearch -exact $sizes $master]
  if {$index < 0 || $index + 1 >= [llength $sizes]} {
    return ""
  }
  return [lindex $sizes [expr {$index + 1}]]
}

# Pins over a slew or capacitance limit at any corner, or within the margin
# below it: a pin counts when its figure exceeds ::eco_limit_margin times its
# limit (1 when unset). The report lists the worst pins first, met or not.
set ::eco_limit_margin 1.0
proc eco_limit_pins {report} {
  report_check_types -max_slew -max_capacitance -max_count 5000 -digits 4 > $report
  set pins {}
  set name ""
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*$} $line] || [regexp {^(max |Pin |-)} $line]} continue
    if {[regexp {^(\S+)?\s+(\S+)\s+(\S+)\s+(\S+)\s+\((VIOLATED|MET)\)} $line -> pin limit value slack]} {
      if {$pin ne ""} {
        set name $pin
      }
      if {$name eq ""} {
        close $stream
        utl::error FLW 942 "ECO: figures without a pin in the limit report: $line"
      }
      if {$value > $::eco_limit_margin * $limit} {
        lappend pins $name
      }
      set name ""
    } elseif {$name eq "" && [regexp {^(\S+)\s*$} $line -> pin]} {
      # A long pin name on a line of its own; its figures follow on the next
      set name $pin
    } else {
      close $stream
      utl::error FLW 940 "ECO: unread line in the limit report: $line"
    }
  }
  close $stream
  return [lsort -unique $pins]
}

# A pin by the name that the timer's reports print. Brackets in an instance
# name (gen_lane[3]) must be escaped for the lookup, those of a bus pin not:
# unescaped, the driver of gen_lane[3].u_clip_lane/_4725_/Y was not found and
# revision B's eco2-11 kept its slew miss.
proc eco_find_pin {pin_name} {
  set slash [string last / $pin_name]
  set inst [string range $pin_name 0 [expr {$slash - 1}]]
  set port [string range $pin_name [expr {$slash + 1}] end]
  set pin [sta::find_pin "[string map {[ \\[ ] \\]} $inst]/$port"]
  if {$pin eq "NULL"} {
    set pin [sta::find_pin $pin_name]
  }
  return $pin
}

# The instance that drives a pin's net, or "" for a port, a clock net or an SRAM
proc eco_driver {pin_name} {
  set pin [eco_find_pin $pin_name]
  if {$pin eq "NULL"} {
    return ""
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  return $inst
}

# Give an instance a master of the same pins; the timer follows the change
proc eco_swap_master {inst name} {
  set master [[ord::get_db] findMaster $name]
  set old [$inst getMaster]
  if {$master eq "NULL"} {
    return 0
  }
  set old_pins [lsort [lmap mterm [$old getMTerms] {$mterm getName}]]
  set new_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  if {$old_pins ne $new_pins} {
    return 0
  }
  return [$inst swapMaster $master]
}

# Resize the driver of each pin over its limit one step at a time, until no
# pin is over or no driver can grow. Returns the number of size changes.
proc eco_size_for_limits {max_passes} {
  set families [eco_families]
  set report [file join $::env(REPORTS_DIR) eco_limit_sizing.rpt]
  set changes 0
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set pins [eco_limit_pins $report]
    set drivers [dict create]
    foreach name $pins {
      set inst [eco_driver $name]
      if {$inst ne ""} {
        dict set drivers [$inst getName] $inst
      }
    }
    set resized 0
    dict for {name inst} $drivers {
      set bigger [eco_next_size $families [[$inst getMaster] getName]]
      if {$bigger eq ""} continue
      if {[eco_swap_master $inst $bigger]} {
        incr resized
      }
    }
    puts "ECO sizing pass $pass: [llength $pins] pins over a limit, [dict size $drivers] drivers, $resized resized"
    incr changes $resized
    if {$resized == 0} break
  }
  return $changes
}

# Split each clock net whose buffer has more loads than the library's fanout
# limit: a copy of the buffer beside it takes the loads on one side. Antenna
# diodes are not loads.
proc eco_split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
      lappend loads $iterm
    }
    if {[llength $loads] <= $limit} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue

    # Sort the loads along the axis on which they spread most and deal them
    # out in runs of at most the limit: the first run stays, each other goes
    # to a copy of the buffer. One copy for half the loads was not enough for
    # a buffer with 32 loads in the fresh run, and its next round stopped on
    # the copy's name, which was taken.
    set xs {}
    set ys {}
    set points {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      lappend points [list $iterm $x $y]
    }
    set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$x_spread >= $y_spread ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set groups [expr {([llength $points] + $limit - 1) / $limit}]
    set size [expr {([llength $points] + $groups - 1) / $groups}]
    lassign [$inst getLocation] x y
    for {set group 1} {$group < $groups} {incr group} {
      set name [$inst getName]_split
      while {[$block findInst $name] ne "NULL"} {
        append name _
      }
      set copy [odb::dbInst_create $block $master $name]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block ${name}_net]
      $copy_net setSigType CLOCK
      foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        set from [$inst findITerm [$mterm getName]]
        set to [$copy findITerm [$mterm getName]]
        if {$type eq "POWER" || $type eq "GROUND"} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          $to connect [$from getNet]
        } else {
          $to connect $copy_net
        }
      }
      set moved [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      foreach point $moved {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      puts "ECO: clock net [$net getName] of [llength $loads] loads split, [llength $moved] to $name"
    }
    incr split
  }
  return $split
}

# Wire capacitance for nets that no extraction has seen: the pins' bounding
# box, lengthened for detours and branches, at the mean capacitance per um of
# the signal layers in the fitted layer values (flow/set_rc.tcl) scaled to
# the slow corner. A resized or shortened net keeps its extracted wire.
set ::eco_wire_pf_per_um [expr {0.17e-3 * 1.12}]

proc eco_net_names {} {
  set names [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set names [$net getName] 1
  }
  return $names
}

proc eco_estimate_new_nets {nets_before} {
  set block [ord::get_db_block]
  set estimated 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets_before [$net getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    set pins [llength $xs]
    if {$pins < 2} continue
    set units [$block getDbUnitsPerMicron]
    set box_um [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
    set length [expr {$box_um * (1.1 + 0.05 * max(0, $pins - 3))}]
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
      utl::error FLW 941 "ECO: no timing net for [$net getName]"
    }
    set_load [expr {$length * $::eco_wire_pf_per_um}] $sta_net
    incr estimated
  }
  return $estimated
}

# Drivers with no larger size count a pin over its limit from this share of
# it: their nets are the long ones (the edge table's walk_entry and walk_count
# outputs of sg13g2_a22oi_1 cells run about 1,000 um round the SRAMs), whose
# slew the reroute moves most. In eco3-11 revb one such pin below 92% of its
# limit before the reroute read 2.53 ns against 2.507 ns after it.
set ::eco_weak_margin 1.0

# Drivers over a limit that have no larger size, and those given as more: a
# strong buffer beside the driver takes all its loads, so that the driver sees a short net and the
# buffer the long wire. The driver's net keeps its extracted wire until the
# next extraction, so it reads slower than it is until then; this step comes
# after the timing repairs for that reason.
proc eco_buffer_weak_drivers {nets_before {more {}}} {
  set families [eco_families]
  set report [file join $::env(REPORTS_DIR) eco_limit_buffering.rpt]
  set drivers [dict create]
  set margin $::eco_limit_margin
  set ::eco_limit_margin $::eco_weak_margin
  set pins [eco_limit_pins $report]
  set ::eco_limit_margin $margin
  foreach name $pins {
    set inst [eco_driver $name]
    if {$inst eq "" || [eco_next_size $families [[$inst getMaster] getName]] ne ""} continue
    dict set drivers [$inst getName] $inst
  }
  foreach inst $more {
    dict set drivers [$inst getName] $inst
  }
  return [eco_buffer_drivers [dict values $drivers] $nets_before]
}

# A strong buffer beside each driver takes all its loads
proc eco_buffer_drivers {instances nets_before} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set count 0
  foreach inst $instances {
    set name [$inst getName]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} continue
    set net [$output getNet]
    set buffer_name eco_drive_$count
    while {[$block findInst $buffer_name] ne "NULL"} {
      append buffer_name _
    }
    set buffer [odb::dbInst_create $block $master $buffer_name]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block ${buffer_name}_net]
    foreach iterm [$net getITerms] {
      if {$iterm eq $output || ![$iterm isInputSignal]} continue
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    puts "ECO: [$net getName] of $name ([[$inst getMaster] getName]) buffered by $buffer_name"
    incr count
  }
  eco_estimate_new_nets $nets_before
  return $count
}

# Weak stages on paths near the setup limit. A path that crosses the die
# through small cells with slow edges moves most when the reroute moves its
# wires: in eco3-11 the memory-test read path into mbist_rdata[10] went from
# +0.112 ns before the reroute to -0.147 ns after it, through an
# sg13g2_nand3_1 with a 1.30 ns edge on 93 fF, an sg13g2_buf_1 on 215 fF and
# an sg13g2_a21oi_2 on 170 fF. repair_timing had mended only the slack at
# hand. On each path whose slack is under the limit, every driver whose
# output edge at the slow corner is slower than the given slew is resized one
# step, up to three passes; the drivers with no larger size are returned, so
# that a buffer can be put beside them.
proc eco_strengthen_paths {slack_limit slew_limit} {
  set families [eco_families]
  set weak [dict create]
  set changes 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set drivers [dict create]
    set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $slack_limit]
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        if {[get_property $pin slew_max] <= $slew_limit} continue
        set inst [eco_driver [get_full_name $pin]]
        if {$inst ne ""} {
          dict set drivers [$inst getName] $inst
        }
      }
    }
    set resized 0
    dict for {name inst} $drivers {
      set bigger [eco_next_size $families [[$inst getMaster] getName]]
      if {$bigger eq ""} {
        dict set weak $name $inst
      } elseif {[eco_swap_master $inst $bigger]} {
        incr resized
      }
    }
    puts "ECO strengthening pass $pass: [llength $ends] paths under $slack_limit ns, [dict size $drivers] slow drivers, $resized resized"
    incr changes $resized
    if {$resized == 0} break
  }
  return [list $changes [dict values $weak]]
}
