# Binner power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, with the TopMetal1 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Space the straps of the two nets evenly, so that each 40 um gap between macros gets both
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -spacing 16.5 -offset 8.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# No Metal5 straps over the logic. Running along the Metal1 rails, their vias
# down to Metal1 form walls that close every vertical track where they lie.

# SRAM grid: Metal5 straps across the macros' Metal4 supply pins
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
