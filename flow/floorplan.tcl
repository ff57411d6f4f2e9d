# Binner macro rows, keep-outs and pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
puts "Floorplan of revision $::env(BINNER_REVISION)"

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  global grid
  return [expr {$grid * round([ord::microns_to_dbu $microns] / double($grid))}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_height [expr {$core_top - $core_bottom}]

# Find the SRAMs by their wrapper instances
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [lindex [split [$inst getName] .] 0] $inst
  }
}
puts "Macros: [dict keys $macros]"

proc macro {name} {
  global macros
  if {![dict exists $macros $name]} {
    utl::error FLW 910 "No macro inside $name"
  }
  return [dict get $macros $name]
}

proc width {name} {
  return [um [[[macro $name] getMaster] getWidth]]
}

proc height {name} {
  return [um [[[macro $name] getMaster] getHeight]]
}

proc place {name x y orient} {
  set inst [macro $name]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "  %-12s %-32s %8.2f %8.2f %s" $name [[$inst getMaster] getName] $x $y $orient]
}

# Rows N and M start from the west corridor. The two gaps in row M carry the
# wires between the channels: at 40 um they filled up in global routing, and
# the router took the overflow round the east end of the row.
set corridor 180.0
set spacing 120.0
set row_m_fraction 0.52

puts "Row N, flush north, pins facing south"
set x [expr {$core_left + $corridor}]
foreach name {seg_store_0 link_0 row_table_0} {
  place $name $x [expr {$core_top - [height $name]}] R0
  set x [expr {$x + [width $name] + $spacing}]
}

puts "Row M, above the lower channel, pins facing north"
set row_m_bottom [expr {$core_bottom + $row_m_fraction * $core_height}]
set x [expr {$core_left + $corridor}]
foreach name {seg_store_1 link_1 row_table_1} {
  place $name $x $row_m_bottom MX
  set x [expr {$x + [width $name] + $spacing}]
}

puts "Row S, flush south, around the clock entry"
set middle [expr {$die_width / 2.0}]
set clock_gap 60.0
place active_0 [expr {$middle - $clock_gap / 2 - [width active_0]}] $core_bottom MX
place active_1 [expr {$middle + $clock_gap / 2}] $core_bottom MX

if {[dict size $macros] != 8} {
  utl::error FLW 911 "Expected 8 macros, found [dict size $macros]"
}

# Keep cells off the macro edges
set halo 10.0
foreach name [dict keys $macros] {
  set box [[macro $name] getBBox]
  create_blockage -region [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
    [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}

# Keep global placement out of the narrow channels beside the macros, the
# row gaps included, so that those stay free for wires
set narrow 150.0
foreach row {{seg_store_0 link_0 row_table_0} {seg_store_1 link_1 row_table_1} {active_0 active_1}} {
  set edges [list $core_left]
  foreach name $row {
    set box [[macro $name] getBBox]
    lappend edges [um [$box xMin]] [um [$box xMax]]
  }
  lappend edges $core_right
  set bottom [tcl::mathfunc::min {*}[lmap name $row {um [[[macro $name] getBBox] yMin]}]]
  set top [tcl::mathfunc::max {*}[lmap name $row {um [[[macro $name] getBBox] yMax]}]]
  foreach {left right} $edges {
    if {$right - $left > 0 && $right - $left < $narrow} {
      puts [format "  soft blockage %.2f to %.2f, %.2f to %.2f" $left $right $bottom $top]
      create_blockage -soft -region [list $left $bottom $right $top]
    }
  }
}

# Place the pins by side
proc pin_layer_width {name} {
  global tech
  return [um [[$tech findLayer $name] getWidth]]
}

proc place_side {ports side from to layers} {
  global die_width die_height
  set count [llength $ports]
  if {$count == 0} return
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {2 * [pin_layer_width $layer]}]
    set along [expr {$from + $index * $step}]
    switch $side {
      west {set location [list 0 $along]; set size [list 1.0 $width]}
      east {set location [list $die_width $along]; set size [list 1.0 $width]}
      south {set location [list $along 0]; set size [list $width 1.0]}
      north {set location [list $along $die_height]; set size [list $width 1.0]}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "  %-5s %3d pins from %.2f to %.2f on %s" $side $count $from $to [join $layers ", "]]
}

set sides {west {} east {} north {} gap {} south {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob $name {
    s_axis_* {dict lappend sides west $name}
    m_axis_* {dict lappend sides east $name}
    status_* {dict lappend sides north $name}
    clk - rst_n {dict lappend sides gap $name}
    scan_* - mbist_* {dict lappend sides south $name}
    default {utl::error FLW 912 "No side planned for port $name"}
  }
}
dict for {side names} $sides {
  dict set sides $side [lsort -dictionary $names]
}

puts "Pins"
suppress_message PPL 70
place_side [dict get $sides west] west 220.0 600.0 Metal3
place_side [dict get $sides east] east 230.0 560.0 Metal3
place_side [lsort [dict get $sides gap]] south $middle [expr {$middle + 12.0}] {Metal4 Metal2}
set row_s_end [um [[[macro active_1] getBBox] xMax]]
place_side [dict get $sides south] south [expr {$row_s_end + 20.0}] [expr {$die_width - 20.0}] {Metal2 Metal4}
place_side [dict get $sides north] north [expr {$core_left + 40.0}] [expr {$core_left + $corridor - 40.0}] {Metal2 Metal4}
