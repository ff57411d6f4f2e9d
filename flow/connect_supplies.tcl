# Connect new cells to the supplies

# The blockage that flow/place_registers.tcl makes for global placement only
if {[info exists ::binner_gp_blockage]} {
  odb::dbBlockage_destroy $::binner_gp_blockage
  unset ::binner_gp_blockage
  puts "Global placement blockage removed"
}

# Port and repair buffers come after the grid, so apply its global connections again
global_connect
