# Binner netlists for the hand-off

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BINNER_VIEWS_ODB)
set views $::env(BINNER_VIEWS_DIR)

# Write the netlists without fill, taps and other physical-only cells
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $views/binner.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/binner_power.v
puts "Netlists written without [llength $physical] physical-only masters"
