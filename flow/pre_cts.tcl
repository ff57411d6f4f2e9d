# Binner SRAM clock branch ahead of the tree

# The SRAMs get a branch of their own, clocked ahead of their registers
# (design review R10). Move their clock pins behind a root buffer of their
# own, so that the tree builder gives them a tree apart from the registers.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_macro_root]
$root setLocation [$port_box xMin] [expr {[$port_box yMax] + 20000}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $port_net
set macro_net [odb::dbNet_create $block clk_macro]
$macro_net setSigType CLOCK
[$root findITerm X] connect $macro_net

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $port_net || ![string match {*_CLK} [[$iterm getMTerm] getName]]} continue
    $iterm connect $macro_net
    incr moved
  }
}
if {$moved != 20} {
  utl::error FLW 923 "Expected 20 SRAM clock pins on the clock port's net, found $moved"
}
puts "SRAM clock pins behind clk_macro_root: $moved"

# Split every register clock net at the middle SRAM row. The tree builder
# would otherwise end branches of one tree in both channels and join them
# across the row, which made the latest registers and the slowest clock
# edges. A buffer in each channel's centroid gives each side a tree of its own.
source $::env(BINNER_ROOT)/flow/clock_arrivals.tcl
set row_bottom {}
set row_top {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend row_bottom [[$inst getBBox] yMin]
  lappend row_top [[$inst getBBox] yMax]
}
set lowest [tcl::mathfunc::min {*}$row_bottom]
set highest [tcl::mathfunc::max {*}$row_top]
set middle {}
foreach bottom $row_bottom top $row_top {
  if {$bottom > $lowest && $top < $highest} {
    lappend middle [expr {($bottom + $top) / 2}]
  }
}
if {[llength $middle] != 3} {
  utl::error FLW 926 "Expected 3 SRAMs in the middle row, found [llength $middle]"
}
set split_y [expr {[tcl::mathop::+ {*}$middle] / 3.0}]
set units [$block getDbUnitsPerMicron]

set register_nets [list $port_net]
foreach inst [$block getInsts] {
  if {[string match {sg13g2_*lgcp*} [[$inst getMaster] getName]]} {
    lappend register_nets [[$inst findITerm GCLK] getNet]
  }
}
foreach net $register_nets {
  set sides {lower {} upper {}}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![binner_is_register [$iterm getInst]]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend sides [expr {$y < $split_y ? "lower" : "upper"}] $iterm
  }
  if {[llength [dict get $sides lower]] == 0 || [llength [dict get $sides upper]] == 0} continue
  foreach side {lower upper} {
    set pins {}
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm [dict get $sides $side] {
      lassign [$iterm getAvgXY] found x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      lappend pins [binner_iterm_pin $iterm]
    }
    set count [llength $pins]
    set name [string map {/ _ [ _ ] _ \\ {}} [$net getName]]_$side
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
      -location [list [expr {$x_sum / $count / $units}] [expr {$y_sum / $count / $units}]] \
      -buffer_name clk_channel_$name -net_name clk_channel_${name}_net
    set buffer [[[[lindex [dict get $sides $side] 0] getNet] getFirstOutput] getInst]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    # Mark the buffer as part of the netlist, since the tree builder skips a
    # net that already has one of its own clock buffers
    $buffer setSourceType NETLIST
    puts "Clock net [$net getName]: $count registers in the $side channel behind [$buffer getName]"
  }
}
detailed_placement
