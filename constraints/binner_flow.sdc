# Binner constraints for placement and repair

# Leave scan_en free, so that repair also sees the shift paths and buffers the
# port. Sign-off holds it by case analysis in each mode.
set ::binner_scan_free 1

# Read the functional constraints from the checkout, since the flow reads a copy of this file
source $::env(BINNER_ROOT)/constraints/binner_func.sdc

# The shift enable switches only in shift, at 20 ns with 10 ns inside the
# block, and is held at 0 in func, where a path from it at the functional
# period does not exist. Give its paths the shift time here: two functional
# periods less an input delay that leaves 10 ns. Sign-off times them in its
# shift mode at their own period.
set_input_delay {*}$outside -max [expr {2 * $period - 10.0}] [get_ports scan_en]
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]
