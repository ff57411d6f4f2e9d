include = "signoff/binner.limits.toml"
design = "design.json"

# The trimmed third ECO round's result; -D result=base_eco, base_eco2 or
# base_eco3 judges a round before the trim, base_eco4 the fourth round (out of
# the chain), and -D result=base the routed database before any ECO round
[vars]
result = "base_trim"

[files]
synth = "build/flow/scan/binner_scan.v"
odb = "build/flow/results/ihp-sg13g2/binner/$result/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/binner/$result/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/binner_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/binner_shift.sdc"]

# The layout is made with the flow's run-time copies of the SRAM abstracts,
# which differ from the kit's only in the input pins' gate areas
# (flow/sram_lef.py)
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "build/flow/sram_lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
lef = "build/flow/sram_lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef = "build/flow/sram_lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the scan stage swaps every flop for its scan twin and stitches the eight chains into the scan ports after synthesis, and the scan netlist is files.synth"

# The kit's extra rules are left out, as a release run leaves them out on a
# block of over 10,000 cells. Two of their flat parts ran for over 2 h on this
# die (run route-7) and were stopped; the parts that finished found no marker.
[decks]
extra_rules = false
