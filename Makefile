# Jilin-IRX build: synthesis, layout through placement, checks
include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# RTL, package first
RTL_FILES = rtl/jilin_irx_pkg.sv $(filter-out rtl/jilin_irx_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Synthesis
SYNTH_DIR = build/synth
NETLIST = $(SYNTH_DIR)/jilin_irx.v
SDC = constraints/jilin_irx.sdc

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_TOOL) $(SYNTH_DIR) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Layout
# The flow takes the netlist as given. It is copied into the flow's results by hand, and
# the flow's own first synthesis product is marked old, since the flow would otherwise
# redo every stage on each call. A new netlist then restarts it from the floorplan.
FLOW_DIR = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_DIR)/results/asap7/jilin_irx/base
# The barred cells go on the command line, since the platform's settings overwrite the
# design's. Flops without a scan twin stay barred after the swap.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_DIR) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) $(PNR_FLOW_SETTINGS) \
  -o $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil

$(FLOW_RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

# The flow tracks most hook scripts but not the settings, nor the routing layer settings,
# which the floorplan stores, so a change of either restarts it from the floorplan.
$(FLOW_DIR)/settings.stamp: flow/config.mk flow/fastroute.tcl
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/2_1_floorplan.odb
	touch $@

FLOW_LOGS = $(FLOW_DIR)/logs/asap7/jilin_irx/base

floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_DIR)/settings.stamp
	$(PIN) $(FLOW) floorplan
	$(call check-flow-logs,$(FLOW_LOGS)/1_synth.log $(FLOW_LOGS)/2_1_floorplan.log)

# The flow does not track these hooks either, so a change restarts it from their stage.
$(FLOW_DIR)/scan.stamp: flow/global_place.tcl flow/scan_stitch.tcl flow/port_buffers.tcl
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/3_3_place_gp.odb
	touch $@

$(FLOW_DIR)/cts.stamp: flow/clock_tree.tcl flow/cts.tcl flow/report_clock.tcl tools/clock_tree_options.tcl
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/4_1_cts.odb
	touch $@

place: floorplan $(FLOW_DIR)/scan.stamp
	$(PIN) $(FLOW) place

cts: place $(FLOW_DIR)/cts.stamp
	$(PIN) $(FLOW) cts
	$(call check-flow-logs,$(FLOW_LOGS)/4_1_cts.log)

# Routing, the ECO on the routed database, the final database and its GDS
route: cts
	$(PIN) $(FLOW) route

ECO_ODB = $(FLOW_RESULTS)/6_1_fill.odb

$(ECO_ODB): $(FLOW_RESULTS)/5_route.odb flow/eco.tcl
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_DIR)/reports/asap7/jilin_irx/base \
	  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" $(PNR_TOOL) flow/eco.tcl 2>&1 | tee $(FLOW_LOGS)/5_4_eco.log
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc

eco: route
	$(MAKE) --no-print-directory $(ECO_ODB)

FINAL_DEF = build/flow/jilin_irx_final.def
FINAL_GDS = build/flow/jilin_irx_final.gds
FINAL_NETLIST = build/flow/jilin_irx_final.v
FINAL_FUNCTIONAL_NETLIST = build/flow/jilin_irx_final_functional.v

$(FINAL_DEF): $(ECO_ODB) flow/final.tcl flow/write_def.tcl
	$(PIN) $(FLOW) do-6_final.sdc do-6_report
	STAGE_ODB=$(FLOW_RESULTS)/6_final.odb STAGE_DEF=$(FINAL_DEF) STAGE_NETLIST=$(FINAL_NETLIST) \
	  STAGE_FUNCTIONAL_NETLIST=$(FINAL_FUNCTIONAL_NETLIST) $(PNR_TOOL) flow/write_def.tcl

final: eco
	$(MAKE) --no-print-directory $(FINAL_DEF)

$(FINAL_GDS): $(FINAL_DEF)
	$(PIN) $(FLOW) do-gds
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS)

gds: final
	$(MAKE) --no-print-directory $(FINAL_GDS)

routed-picture: final
	STAGE_DEF=$(FINAL_DEF) PICTURE=runs/routed.png QT_QPA_PLATFORM=offscreen ROUTED=1 \
	  $(VIEW_TOOL) scripts/picture.tcl

# Scan chains of the final layout, for the shift simulation
FINAL_SCAN_CHAINS = build/flow/jilin_irx_final_scan_chains.txt
scan-chains: final
	STAGE_ODB=$(FLOW_RESULTS)/6_final.odb SCAN_CHAIN_FILE=$(FINAL_SCAN_CHAINS) \
	  $(PNR_TOOL) flow/scan_chains.tcl | grep '^Scan'
	diff <(grep -v '^#' $(FINAL_SCAN_CHAINS)) <(grep -v '^#' build/flow/jilin_irx_scan_chains.txt)

# Cells, area, utilization and flavours of a stage
LAYOUT_STAGE ?= 6_final
layout-report:
	STAGE_ODB=$(FLOW_RESULTS)/$(LAYOUT_STAGE).odb $(PNR_TOOL) flow/report_layout.tcl | grep -v '^\['

# Insertion delay and skew at every clock sink of a stage, one corner a run
CLOCK_STAGE ?= 6_final
clock-report:
	for corner in SS TT FF; do \
	  STAGE_ODB=$(FLOW_RESULTS)/$(CLOCK_STAGE).odb PROJECT_SDC=$(SDC) CORNER=$$corner \
	    STAGE_SPEF=$(wildcard $(FLOW_RESULTS)/$(CLOCK_STAGE).spef) \
	    $(PNR_TOOL) flow/report_clock.tcl | grep -v '^\[' | tee build/flow/clock_$$corner.txt; \
	done

# Placed DEF for the early sign-off run, the check and the picture
PLACED_DEF = build/flow/jilin_irx_placed.def

PLACED_NETLIST = build/flow/jilin_irx_placed.v
PLACED_FUNCTIONAL_NETLIST = build/flow/jilin_irx_placed_functional.v

$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb
	STAGE_ODB=$< STAGE_DEF=$@ STAGE_NETLIST=$(PLACED_NETLIST) \
	  STAGE_FUNCTIONAL_NETLIST=$(PLACED_FUNCTIONAL_NETLIST) $(PNR_TOOL) flow/write_def.tcl

placed-def: place
	$(MAKE) --no-print-directory $(PLACED_DEF)

picture: placed-def
	STAGE_DEF=$(PLACED_DEF) PICTURE=build/flow/placement.png QT_QPA_PLATFORM=offscreen \
	  $(VIEW_TOOL) scripts/picture.tcl

# Floorplan and scan targets on the placed design
check-floorplan: placed-def
	STAGE_DEF=$(PLACED_DEF) FLOW_CONFIG=flow/config.mk $(VIEW_TOOL) scripts/check_floorplan.tcl

# The same check on a placement with known faults, which it must refuse
check-floorplan-bad:
	if STAGE_DEF=tests/cases/floorplan_bad/jilin_irx.def FLOW_CONFIG=tests/cases/floorplan_bad/config.mk $(VIEW_TOOL) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a bad placement"; exit 1; \
	else \
	  echo "check_floorplan refused the bad placement, as it should"; \
	fi

# Equivalence of the synthesized netlist and the RTL
EQ_DIR = build/equivalence

equivalence: $(NETLIST)
	$(call run-equivalence,$(EQ_DIR),$(NETLIST),$(SYNTH_DIR)/stages,$(RTL_FILES))

# The same for the placed and the final netlist, whose scan outputs are left out
equivalence-place: placed-def
	$(call run-equivalence,build/equivalence_place,$(PLACED_FUNCTIONAL_NETLIST),$(SYNTH_DIR)/stages,$(RTL_FILES),$(EQ_LAYOUT_KEYS),$(EQ_LAYOUT_REF))

equivalence-final:
	$(call run-equivalence,build/equivalence_final,$(FINAL_FUNCTIONAL_NETLIST),$(SYNTH_DIR)/stages,$(RTL_FILES),$(EQ_LAYOUT_KEYS),$(EQ_LAYOUT_REF))

# Sign-off
signoff-bench:
	signoff run signoff/jilin_irx.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench

signoff-early: placed-def
	signoff run signoff/jilin_irx.toml --early $(PLACED_DEF)

# Whole sign-off of the final layout, then the project's own checks on it
signoff: gds
	signoff run signoff/jilin_irx.toml
	$(MAKE) --no-print-directory check-reset-final check-vt-share-final check-scan-final \
	  check-latency check-utilization

ci: signoff-bench synth place check-floorplan check-floorplan-bad equivalence equivalence-place signoff-early ci-checks

clean-flow:
	rm -rf build/flow

.PHONY: synth floorplan place cts route eco final gds routed-picture clock-report layout-report scan-chains placed-def picture check-floorplan check-floorplan-bad \
  equivalence equivalence-place equivalence-final signoff-bench signoff-early signoff ci clean-flow

include checks.mk
include handoff.mk
