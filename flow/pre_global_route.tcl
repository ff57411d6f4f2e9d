# Binner steps ahead of global routing

# Set the capacities again, since the floorplan's copy is kept in the database
source $::env(BINNER_ROOT)/flow/fastroute.tcl

source $::env(BINNER_ROOT)/flow/macro_antennas.tcl
