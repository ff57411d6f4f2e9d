# Scan shift and reset checks

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
PYTHON ?= python3
BINNER_BUILD ?= $(CHECKS_ROOT)/build/flow
REVISION ?= base
SCAN_BUILD ?= $(BINNER_BUILD)/scan

SCAN_CHAINS ?= $(SCAN_BUILD)/scan_chains.txt
NETLIST ?= $(SCAN_BUILD)/binner_scan.v
FINAL_NETLIST ?= $(FINAL_RESULTS)/6_final.v
SCAN_SHIFT_SIMULATOR ?= verilator
SCAN_SHIFT = $(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py --simulator $(SCAN_SHIFT_SIMULATOR) --chains $(SCAN_CHAINS)

.PHONY: scan-shift scan-shift-final scan-shift-selftest reset-x reset-x-selftest clock-gates clock-gates-selftest

# Flush every chain of the scan netlist, or of NETLIST, then capture once and unload
scan-shift:
	$(SCAN_SHIFT) --netlist $(NETLIST) --work $(CHECKS_BUILD)/scan_shift/scan

# Flush every chain of the routed netlist, then capture once and unload
scan-shift-final:
	$(SCAN_SHIFT) --netlist $(FINAL_NETLIST) --work $(CHECKS_BUILD)/scan_shift/final_$(REVISION)

# Swap, cut and shorten chains in one copy, hold the internal reset by scan_en in another,
# and require the check to fail on each
scan-shift-selftest:
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift/selftest.py --simulator $(SCAN_SHIFT_SIMULATOR) \
	  --netlist $(NETLIST) --chains $(SCAN_CHAINS) --work $(CHECKS_BUILD)/scan_shift/selftest

# No control output of the RTL is X or Z in reset, during the table clear or after it
reset-x:
	$(PYTHON) $(CHECKS_ROOT)/scripts/reset_x_check.py --work $(CHECKS_BUILD)/reset_x/rtl

# Drop control register resets in copies of the RTL, and require the check to fail on each
reset-x-selftest:
	$(PYTHON) $(CHECKS_ROOT)/scripts/reset_x_check.py --selftest --work $(CHECKS_BUILD)/reset_x/selftest

# No gated clock rises while status_busy is low, in every testbench run
clock-gates:
	$(PYTHON) $(CHECKS_ROOT)/scripts/clock_gate_check.py --work $(CHECKS_BUILD)/clock_gates/rtl

# Hold each gate enable high in copies of the RTL, and require the check to fail on each
clock-gates-selftest:
	$(PYTHON) $(CHECKS_ROOT)/scripts/clock_gate_check.py --selftest --work $(CHECKS_BUILD)/clock_gates/selftest
