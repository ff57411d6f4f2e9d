# Binner extraction of the routed database ahead of the ECO

# Extract in a session of its own: extract_parasitics rewrites the routed
# wires in memory, and the router then reads them back broken
read_db $::env(BINNER_ECO_SOURCE)/6_final.odb
source $::env(BINNER_ROOT)/flow/extract_corners.tcl
extract_corners eco_source
