# Antenna diodes at the SRAM edges

# The flow's antenna check sees an SRAM input's gate area, from the run-time
# abstract, but not the SRAM's own wire behind the pin, and a diode protects a
# gate only from the layer on which the route joins it. Put a diode beside
# every macro input and beside every gate that a macro output drives, then
# legalize; the repair after global and detailed routing adds more where the
# check still finds a fault.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode {block diode net x y name} {
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    if {[$iterm isInputSignal]} {
      add_diode $block $diode $net [$box xMin] [expr {[$box yMin] - 4000}] "antenna_macro_$count"
      incr count
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        set load_box [[$load getInst] getBBox]
        add_diode $block $diode $net [$load_box xMin] [$load_box yMin] "antenna_macro_$count"
        incr count
      }
    }
  }
}
puts "Macro edge diodes: $count"

global_connect
detailed_placement
check_placement -verbose
