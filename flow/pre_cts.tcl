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
detailed_placement
