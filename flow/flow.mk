# Binner flow targets

BINNER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
BINNER_BUILD ?= $(BINNER_ROOT)/build/flow
REVISION ?= base

# Threads are pinned per revision, so that each run repeats exactly. Both
# outlines run side by side in make signoff; at 4 threads revision B was the
# long pole (its global route alone took 1 h 40 min in a clean run)
FLOW_CORES_base = 8
FLOW_CORES_revb = 8

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(BINNER_ROOT)/flow/config.mk \
  WORK_HOME=$(BINNER_BUILD) BINNER_BUILD=$(BINNER_BUILD)
ORFS_SYNTH = $(ORFS) NUM_CORES=8 FLOW_VARIANT=synth BINNER_USE_SCAN=0
ORFS_REVISION = $(ORFS) NUM_CORES=$(FLOW_CORES_$(REVISION)) FLOW_VARIANT=$(REVISION) BINNER_REVISION=$(REVISION)

SYNTH_RESULTS = $(BINNER_BUILD)/results/ihp-sg13g2/binner/synth
REVISION_RESULTS = $(BINNER_BUILD)/results/ihp-sg13g2/binner/$(REVISION)
SCAN_BUILD = $(BINNER_BUILD)/scan
REVISION_BUILD = $(BINNER_BUILD)/$(REVISION)
BASE_PLACED = $(BINNER_BUILD)/results/ihp-sg13g2/binner/base/3_3_place_gp.odb

.PHONY: synth scan floorplan place flow-ci check-floorplan FORCE

# Content stamps. Each stage's result depends on the result of the stage
# before it and on a stamp of the committed files that the stage reads; a
# stamp file is written again only when the content of its files changes, so
# that a new checkout with the same files takes up a build folder as it is,
# and a changed file redoes its stage and every stage after it. The files of
# each stage are listed below, relative to the checkout. The flow's own
# installation and the kit are not stamped.
STAMPS = $(BINNER_BUILD)/stamps
stamp = $(STAMPS)/$(1).sha256
STAGE_COMMON = flow/config.mk flow/srams.mk flow/sram_lef.py flow/set_rc.tcl $(patsubst $(BINNER_ROOT)/%,%,$(wildcard $(BINNER_ROOT)/constraints/*.sdc))
STAMP_FILES_synth = $(STAGE_COMMON) flow/synth_units.tcl flow/count_cells.tcl \
  $(patsubst $(BINNER_ROOT)/%,%,$(wildcard $(BINNER_ROOT)/rtl/*.sv))
STAMP_FILES_scan = flow/scan_insert.tcl flow/count_cells.tcl
STAMP_FILES_outline = flow/outline.py
STAMP_FILES_$(REVISION)/place_gp = $(STAGE_COMMON) \
  $(addprefix flow/,floorplan.tcl tracks.tcl pdn.tcl place_registers.tcl connect_supplies.tcl check_place.tcl)
STAMP_FILES_$(REVISION)/place = $(STAGE_COMMON) flow/connect_supplies.tcl flow/report_place.tcl
STAMP_FILES_$(REVISION)/cts = $(STAGE_COMMON) flow/pre_cts.tcl flow/post_cts.tcl flow/clock_arrivals.tcl
STAMP_FILES_$(REVISION)/grt = $(STAGE_COMMON) flow/pre_global_route.tcl flow/fastroute.tcl flow/macro_antennas.tcl
STAMP_FILES_$(REVISION)/route = $(STAGE_COMMON)
STAMP_FILES_$(REVISION)/final = $(STAGE_COMMON)
STAMP_FILES_$(REVISION)/eco = $(STAGE_COMMON) \
  $(addprefix flow/,eco.tcl eco_extract.tcl extract_corners.tcl eco_route.tcl eco_clock.tcl eco_detours.tcl \
    eco_sizing.tcl clock_arrivals.tcl)
STAMP_FILES_$(REVISION)/trim = $(STAGE_COMMON) \
  $(addprefix flow/,eco_trim.tcl eco_extract.tcl extract_corners.tcl eco_route.tcl eco_clock.tcl eco_sizing.tcl \
    clock_arrivals.tcl)

$(STAMPS)/%.sha256: FORCE
	@test -n "$(STAMP_FILES_$*)" || { echo "stamp $*: no files listed"; exit 1; }
	@mkdir -p $(@D); cd $(BINNER_ROOT) && sha256sum $(STAMP_FILES_$*) > $@.$$$$ && \
	  if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; echo "stamp $*: inputs changed"; fi

# Run-time copies of the SRAM abstracts, which every stage reads
include $(BINNER_ROOT)/flow/srams.mk
STAMP_FILES_sram_lef = flow/srams.mk flow/sram_lef.py
$(SRAM_LEF_DIR)/%.lef: $(call stamp,sram_lef)
	mkdir -p $(@D)
	python3 $(BINNER_ROOT)/flow/sram_lef.py --lef $(SRAM_VIEWS)/lef/$*.lef \
	  --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --reserve $(SRAM_LEF_RESERVE) --out $@

# Synthesis, whose results are cleared first so that the flow's own date
# rules do not keep them
synth: $(SYNTH_RESULTS)/1_2_yosys.v

$(SYNTH_RESULTS)/1_2_yosys.v: $(call stamp,synth) | $(SRAM_LEFS)
	rm -rf $(SYNTH_RESULTS)
	$(ORFS_SYNTH) synth
	$(ORFS_SYNTH) run RUN_SCRIPT=$(BINNER_ROOT)/flow/count_cells.tcl RUN_LOG_NAME_STEM=count_cells \
	  BINNER_NETLIST=$@ BINNER_CELL_REPORT=$(BINNER_BUILD)/synth_cells.txt

# Scan netlist, placed by both revisions
scan: $(SCAN_BUILD)/binner_scan.v

$(SCAN_BUILD)/binner_scan.v: $(SYNTH_RESULTS)/1_2_yosys.v $(call stamp,scan) | $(SRAM_LEFS)
	$(ORFS_SYNTH) run RUN_SCRIPT=$(BINNER_ROOT)/flow/scan_insert.tcl RUN_LOG_NAME_STEM=scan_insert \
	  BINNER_SCAN=$(SCAN_BUILD)
	$(ORFS_SYNTH) run RUN_SCRIPT=$(BINNER_ROOT)/flow/count_cells.tcl RUN_LOG_NAME_STEM=count_scan_cells \
	  BINNER_NETLIST=$@ BINNER_CELL_REPORT=$(SCAN_BUILD)/scan_cells.txt

# Outline from the scan netlist's cell area
$(REVISION_BUILD)/outline.mk: $(SCAN_BUILD)/binner_scan.v $(call stamp,outline)
	mkdir -p $(REVISION_BUILD)
	python3 $(BINNER_ROOT)/flow/outline.py $(SCAN_BUILD)/binner_scan.area $(REVISION) $@

# What the floorplan and placement read
PLACE_INPUTS = $(REVISION_BUILD)/outline.mk $(SCAN_BUILD)/binner_scan.v $(SRAM_LEFS) $(call stamp,$(REVISION)/place_gp)

# Floorplan, macros, pins and power grid. The flow's own targets would copy
# the scan netlist again on every call and redo each stage after it, so the
# steps are called by name.
FLOORPLAN_STEPS = do-yosys do-1_synth do-floorplan
floorplan: $(PLACE_INPUTS)
	$(ORFS_REVISION) $(FLOORPLAN_STEPS)

# Global placement, then the checks that CI holds it to
$(REVISION_RESULTS)/3_3_place_gp.odb: $(PLACE_INPUTS)
	$(ORFS_REVISION) $(FLOORPLAN_STEPS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	for mode in flow func shift; do \
	  $(ORFS_REVISION) run RUN_SCRIPT=$(BINNER_ROOT)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_$$mode \
	    BINNER_CHECK_ODB=$@ BINNER_CHECK_SDC=$(BINNER_ROOT)/constraints/binner_$$mode.sdc || exit 1; \
	done

check-floorplan: $(REVISION_RESULTS)/3_3_place_gp.odb
	openroad -no_splash -python -exit $(BINNER_ROOT)/scripts/check_floorplan.py --odb $< \
	  --config $(BINNER_ROOT)/flow/config.mk --revision $(REVISION) --chains $(SCAN_BUILD)/scan_chains.txt \
	  --cell-area $(SCAN_BUILD)/binner_scan.area $(if $(filter revb,$(REVISION)),--base-odb $(BASE_PLACED)) \
	  $(CHECK_FLOORPLAN_ARGS) > $(REVISION_BUILD)/check_floorplan.log 2>&1; \
	  status=$$?; cat $(REVISION_BUILD)/check_floorplan.log; exit $$status

flow-ci: check-floorplan

# Detailed placement, with the worst paths at the slow corner
place: check-floorplan
	$(ORFS_REVISION) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS_REVISION) run RUN_SCRIPT=$(BINNER_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	  BINNER_REPORT=$(REVISION_BUILD)/place_timing.txt

# Each stage below reruns when asked by name, and is built when it is
# missing, when the stage before it is newer or when its stamp changed
$(REVISION_RESULTS)/3_place.odb: $(REVISION_RESULTS)/3_3_place_gp.odb $(call stamp,$(REVISION)/place)
	$(MAKE) place REVISION=$(REVISION)

$(REVISION_RESULTS)/4_cts.odb: $(REVISION_RESULTS)/3_place.odb $(call stamp,$(REVISION)/cts)
	$(MAKE) cts REVISION=$(REVISION)

$(REVISION_RESULTS)/5_1_grt.odb: $(REVISION_RESULTS)/4_cts.odb $(call stamp,$(REVISION)/grt)
	$(MAKE) grt REVISION=$(REVISION)

$(REVISION_RESULTS)/5_route.odb: $(REVISION_RESULTS)/5_1_grt.odb $(call stamp,$(REVISION)/route)
	$(MAKE) route REVISION=$(REVISION)

$(REVISION_RESULTS)/6_final.gds: $(REVISION_RESULTS)/5_route.odb $(call stamp,$(REVISION)/final)
	$(MAKE) final REVISION=$(REVISION)

# Clock tree, with the SRAM branch and the repair that follows it
cts: | $(REVISION_RESULTS)/3_place.odb
	$(ORFS_REVISION) do-cts

# Global route, which stops on overflow
grt: | $(REVISION_RESULTS)/4_cts.odb
	$(ORFS_REVISION) do-5_1_grt

# Detailed route with antenna repair, then fill cells
route: | $(REVISION_RESULTS)/5_1_grt.odb
	$(ORFS_REVISION) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Extraction, final reports and GDS
final: | $(REVISION_RESULTS)/5_route.odb
	$(ORFS_REVISION) do-finish
	$(ORFS_REVISION) do-gds

# Timing ECO on the routed database, in a flow variant of its own: the
# source's extraction in a session of its own, the step, then the flow's
# final reports and GDS on its result. $(1) is the variant's suffix, $(2) the
# source's results, $(3) the step's script, $(4) its log name and $(5) more
# variables for it.
define eco_step
	$(ORFS) NUM_CORES=$(FLOW_CORES_$(REVISION)) FLOW_VARIANT=$(REVISION)_$(1) BINNER_REVISION=$(REVISION) \
	  run RUN_SCRIPT=$(BINNER_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=$(4)_extract BINNER_ECO_SOURCE=$(2)
	$(ORFS) NUM_CORES=$(FLOW_CORES_$(REVISION)) FLOW_VARIANT=$(REVISION)_$(1) BINNER_REVISION=$(REVISION) \
	  run RUN_SCRIPT=$(BINNER_ROOT)/flow/$(3) RUN_LOG_NAME_STEM=$(4) BINNER_ECO_SOURCE=$(2) $(5)
	$(ORFS) NUM_CORES=$(FLOW_CORES_$(REVISION)) FLOW_VARIANT=$(REVISION)_$(1) BINNER_REVISION=$(REVISION) \
	  do-6_report do-gds
endef

ECO_RESULTS = $(BINNER_BUILD)/results/ihp-sg13g2/binner/$(REVISION)_eco
eco: | $(REVISION_RESULTS)/6_final.gds
	$(call eco_step,eco,$(REVISION_RESULTS),eco.tcl,6_eco)

$(ECO_RESULTS)/6_final.gds: $(REVISION_RESULTS)/6_final.gds $(call stamp,$(REVISION)/eco)
	$(MAKE) eco REVISION=$(REVISION)

# Later ECO rounds, each on the routed database of the round before: they
# time the nets that the round before made on their routes, speed up late
# clock subtrees and balance the register clock on the extracted tree within
# the arrival windows (ns, slow and fast corner) below, those of the tree
# stage, which leave 90 and 70 ps of the 250 ps target to the new routes
BINNER_ECO_CLOCK_WINDOW = 0.16 0.18
ECO2_RESULTS = $(BINNER_BUILD)/results/ihp-sg13g2/binner/$(REVISION)_eco2
ECO3_RESULTS = $(BINNER_BUILD)/results/ihp-sg13g2/binner/$(REVISION)_eco3
ECO4_RESULTS = $(BINNER_BUILD)/results/ihp-sg13g2/binner/$(REVISION)_eco4
eco_round = $(call eco_step,eco$(1),$(2),eco.tcl,6_eco,BINNER_ECO_ROUND=$(1) BINNER_ECO_CLOCK_WINDOW="$(BINNER_ECO_CLOCK_WINDOW)")

eco2: | $(ECO_RESULTS)/6_final.gds
	$(call eco_round,2,$(ECO_RESULTS))

$(ECO2_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.gds
	$(MAKE) eco2 REVISION=$(REVISION)

eco3: | $(ECO2_RESULTS)/6_final.gds
	$(call eco_round,3,$(ECO2_RESULTS))

$(ECO3_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.gds
	$(MAKE) eco3 REVISION=$(REVISION)

eco4: | $(ECO3_RESULTS)/6_final.gds
	$(call eco_round,4,$(ECO3_RESULTS))

$(ECO4_RESULTS)/6_final.gds: $(ECO3_RESULTS)/6_final.gds
	$(MAKE) eco4 REVISION=$(REVISION)

# Clock trim and last electrical repair on the third round's routed
# database, routing only what it changes (flow/eco_trim.tcl). The fourth
# round stays as a target of its own but is not in the chain: in eco-19 it
# moved revision B's register spread from 0.191 to 0.409 ns as routed,
# 0.187 ns before routing, since its route of every clock net moved whole
# branches (the ingress registers 0.30 ns later, the lanes 0.16 ns, the
# rest 0.05 ns), and the base's fourth round delayed 2,345 registers alone.
TRIM_RESULTS = $(BINNER_BUILD)/results/ihp-sg13g2/binner/$(REVISION)_trim
trim: | $(ECO3_RESULTS)/6_final.gds
	$(call eco_step,trim,$(ECO3_RESULTS),eco_trim.tcl,6_trim)

$(TRIM_RESULTS)/6_final.gds: $(ECO3_RESULTS)/6_final.gds $(call stamp,$(REVISION)/trim)
	$(MAKE) trim REVISION=$(REVISION)

# The result that sign-off judges and that the own checks and views read: the
# trim of the third round, since each full reroute leaves a few new misses
# for the next round to mend (run record ECO margins for the reroute, late
# clock subtrees, and a fresh run), the rounds' balance leaves registers
# late behind delay cells of their own, and a fourth round moved revision B
# away (run record The clock trim). A round from the second on whose source
# already meets every limit keeps that database and only writes its reports
# and GDS, and so does a trim that changes nothing.
FINAL_RESULTS = $(TRIM_RESULTS)

# Skew, insertion delay and SRAM lead from the routed database, one corner a session
CLOCK_REPORT = $(REVISION_BUILD)/clock_report
clock-report: | $(FINAL_RESULTS)/6_final.gds
	mkdir -p $(CLOCK_REPORT)
	failed=0; \
	for corner in slow fast; do \
	  BINNER_CORNER=$$corner BINNER_ODB=$(FINAL_RESULTS)/6_final.odb BINNER_SPEF=$(FINAL_RESULTS)/6_final.spef \
	    BINNER_ROOT=$(BINNER_ROOT) openroad -no_splash -exit $(BINNER_ROOT)/scripts/clock_report.tcl \
	    > $(CLOCK_REPORT)/$$corner.txt 2>&1 || failed=1; \
	  grep -v '^\[INFO' $(CLOCK_REPORT)/$$corner.txt; \
	done; \
	exit $$failed

.PHONY: cts grt route final eco eco2 eco3 eco4 trim clock-report

# Picture of the routed layout, committed under runs/
routed-picture: | $(FINAL_RESULTS)/6_final.gds
	BINNER_ODB=$(FINAL_RESULTS)/6_final.odb BINNER_PNG=$(BINNER_ROOT)/runs/$(REVISION)_routed.png BINNER_RESOLUTION=3 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(BINNER_ROOT)/scripts/draw_routed.tcl

.PHONY: routed-picture
