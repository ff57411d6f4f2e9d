# SRAM masters and their views, read by the flow settings and the flow targets
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
# The flow reads a run-time copy of each abstract (flow/sram_lef.py), whose
# input pins' gate areas leave the route outside the SRAM only what the SRAM's
# own wire leaves of the antenna limit, less this reserve (in units of the
# ratio): the reserve covers the SRAM's own Metal1, which its abstract does not
# state, and the difference between the abstract's figures and the kit's deck
SRAM_LEF_RESERVE = 20
SRAM_LEF_DIR = $(BINNER_BUILD)/sram_lef
SRAM_LEFS = $(foreach master,$(SRAM_MASTERS),$(SRAM_LEF_DIR)/$(master).lef)
