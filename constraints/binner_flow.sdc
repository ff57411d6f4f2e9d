# Binner constraints for placement and repair

# Leave scan_en free, so that repair also sees the shift paths and buffers the
# port.
set ::binner_scan_free 1

# Read the functional constraints from the checkout, since the flow reads a copy of this file
source $::env(BINNER_ROOT)/constraints/binner_func.sdc

# The shift enable switches only in shift, at 20 ns with 10 ns inside the
# block, and is held at 0 in func, where a path from it at the functional
# period does not exist. From the clock tree on, where repair begins, its
# paths get the shift time: two functional periods less an input delay that
# leaves 10 ns. Sign-off times the same paths in its shift mode, where
# scan_en is free with the south budget of the 20 ns period, and holds
# scan_en at 0 in func.
# Placement runs without these lines: the placement that the signed-off
# line of runs grew from (place-10) had none, and the one fresh placement
# with them (full-12) was 0.39 ns worse at the same netlist (run record ECO
# margins for the reroute, late clock subtrees, and a fresh run).
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_input_delay {*}$outside -max [expr {2 * $period - 10.0}] [get_ports scan_en]
  set_multicycle_path -setup 2 -from [get_ports scan_en]
  set_multicycle_path -hold 1 -from [get_ports scan_en]
}
