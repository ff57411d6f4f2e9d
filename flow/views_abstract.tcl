# Binner abstract for the hand-off

read_db $::env(BINNER_VIEWS_ODB)
set views $::env(BINNER_VIEWS_DIR)
set block [ord::get_db_block]

# Write the abstract with whole-layer obstructions, cut open later around the pins
write_abstract_lef -bloat_occupied_layers $views/binner_raw.lef

# List the supply straps on TopMetal1, which are the block's supply pins
set straps [open $views/binner_straps.txt w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
      puts $straps [format "%s %s %.3f %.3f %.3f %.3f" [$net getName] [$net getSigType] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      incr count
    }
  }
}
close $straps
puts "Supply straps on TopMetal1: $count"
