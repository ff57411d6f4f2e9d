# Hand-off views

VIEWS_ROOT = $(BINNER_ROOT)/build/views
VIEWS_DIR = $(VIEWS_ROOT)/$(REVISION)
VIEWS_CORES ?= 4

# The signed-off database of the revision. Set VIEWS_SOURCE to another
# results folder, or VIEWS_ODB alone for the abstract, to write views from it.
VIEWS_SOURCE ?= $(FINAL_RESULTS)
VIEWS_ODB ?= $(VIEWS_SOURCE)/6_final.odb
VIEWS_GDS ?= $(VIEWS_SOURCE)/6_final.gds
VIEWS_AREA ?= $(SCAN_BUILD)/binner_scan.area

ORFS_VIEWS = $(ORFS) FLOW_VARIANT=$(REVISION)_views BINNER_REVISION=$(REVISION) \
  BINNER_VIEWS_ODB=$(abspath $(VIEWS_ODB)) BINNER_VIEWS_DIR=$(VIEWS_DIR)
VIEWS_SCRIPTS = $(BINNER_ROOT)/scripts/views
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: views abstract compare views-check views-selftest

# Abstract with obstructions opened round the pins, and the pin order of each side
abstract:
	test -f $(VIEWS_ODB) || { echo "views: no database $(VIEWS_ODB)"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	echo "abstract $(abspath $(VIEWS_ODB))" > $(VIEWS_DIR)/SOURCE
	$(ORFS_VIEWS) NUM_CORES=1 run RUN_SCRIPT=$(BINNER_ROOT)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract
	$(PYTHON) $(VIEWS_SCRIPTS)/abstract_lef.py --raw $(VIEWS_DIR)/binner_raw.lef --straps $(VIEWS_DIR)/binner_straps.txt \
	  --tech-lef $(TECH_LEF) --lef $(VIEWS_DIR)/binner.lef --pins $(VIEWS_DIR)
	rm $(VIEWS_DIR)/binner_raw.lef $(VIEWS_DIR)/binner_straps.txt

# Every view of the revision from its signed-off database, then the check.
# Each timing session reads one corner alone: with both loaded, the fast
# model would get the slow corner's delays.
VIEWS_MODES = func shift
VIEWS_CORNERS = slow fast
views:
	test -f $(VIEWS_ODB) && test -f $(VIEWS_GDS) || { echo "views: no database or GDS in $(VIEWS_SOURCE)"; exit 1; }
	rm -rf $(VIEWS_DIR)
	$(MAKE) --no-print-directory abstract
	mkdir -p $(VIEWS_DIR)/work
	echo "views $(abspath $(VIEWS_ODB)) $(abspath $(VIEWS_GDS))" > $(VIEWS_DIR)/SOURCE
	cp $(VIEWS_GDS) $(VIEWS_DIR)/binner.gds
	$(ORFS_VIEWS) NUM_CORES=1 run RUN_SCRIPT=$(BINNER_ROOT)/flow/views_netlist.tcl RUN_LOG_NAME_STEM=views_netlist
	$(ORFS_VIEWS) NUM_CORES=1 run RUN_SCRIPT=$(BINNER_ROOT)/flow/views_extract.tcl RUN_LOG_NAME_STEM=views_extract
	for file in $(BINNER_ROOT)/constraints/binner_*.sdc; do \
	  sed '/^set_driving_cell/d' $$file > $(VIEWS_DIR)/work/$$(basename $$file); \
	done
	jobs=""; \
	for corner in $(VIEWS_CORNERS); do \
	  for mode in $(VIEWS_MODES); do \
	    $(ORFS_VIEWS) NUM_CORES=$$(( $(VIEWS_CORES) / 2 )) run RUN_SCRIPT=$(BINNER_ROOT)/flow/views_timing.tcl \
	      RUN_LOG_NAME_STEM=views_timing_$${corner}_$$mode BINNER_VIEWS_CORNER=$$corner BINNER_VIEWS_MODE=$$mode \
	      BINNER_VIEWS_SDC=$(VIEWS_DIR)/work/binner_$$mode.sdc > $(VIEWS_DIR)/work/timing_$${corner}_$$mode.log 2>&1 \
	      || { echo "views: timing session $$corner $$mode failed"; exit 1; }; \
	    grep -E '^(Clock arrival|worst slack|Timing model)' $(VIEWS_DIR)/work/timing_$${corner}_$$mode.log; \
	  done & \
	  jobs="$$jobs $$!"; \
	done; \
	failed=0; \
	for job in $$jobs; do wait $$job || failed=1; done; \
	test $$failed = 0
	for corner in $(VIEWS_CORNERS); do \
	  for model in binner_$$corner binner_shift_$$corner; do \
	    mv $(VIEWS_DIR)/$$model.lib $(VIEWS_DIR)/work/$${model}_raw.lib && \
	    $(PYTHON) $(VIEWS_SCRIPTS)/model_liberty.py --raw $(VIEWS_DIR)/work/$${model}_raw.lib \
	      --lef $(VIEWS_DIR)/binner.lef --output $(VIEWS_DIR)/$$model.lib || exit 1; \
	  done; \
	  for mode in $(VIEWS_MODES); do \
	    $(PYTHON) $(VIEWS_SCRIPTS)/port_sdc.py --sdc $(VIEWS_DIR)/work/binner_$${mode}_$$corner.sdc \
	      --arrival $(VIEWS_DIR)/work/arrival_$${mode}_$$corner.txt --mode $$mode --corner $$corner \
	      --source "constraints/binner_$$mode.sdc on $(notdir $(VIEWS_ODB))" \
	      --output $(VIEWS_DIR)/binner_$${mode}_$$corner.sdc || exit 1; \
	  done; \
	done
	$(MAKE) --no-print-directory views-check
	ls -l $(VIEWS_DIR)

# Pin names and directions across the views, and the abstract against the die
views-check:
	openroad -no_splash -python -exit $(VIEWS_SCRIPTS)/check_views.py --lef $(VIEWS_DIR)/binner.lef --tech-lef $(TECH_LEF) \
	  $(foreach corner,$(VIEWS_CORNERS),--liberty $(VIEWS_DIR)/binner_$(corner).lib \
	    --liberty $(VIEWS_DIR)/binner_shift_$(corner).lib) \
	  --netlist $(VIEWS_DIR)/binner.v --power-netlist $(VIEWS_DIR)/binner_power.v --die $(VIEWS_ODB)

# Both abstracts against the outline rules; a missing one is written from
# the revision's own database
compare:
	for revision in base revb; do \
	  test -f $(VIEWS_ROOT)/$$revision/binner.lef || $(MAKE) --no-print-directory abstract REVISION=$$revision || exit 1; \
	  cat $(VIEWS_ROOT)/$$revision/SOURCE; \
	done
	$(PYTHON) $(VIEWS_SCRIPTS)/compare_revisions.py --base-lef $(VIEWS_ROOT)/base/binner.lef \
	  --revb-lef $(VIEWS_ROOT)/revb/binner.lef --base-area $(VIEWS_AREA)

# The comparison and the view check on hand-made inputs, bad ones included
views-selftest:
	$(PYTHON) $(VIEWS_SCRIPTS)/selftest.py --cases $(BINNER_ROOT)/tests/cases/views
