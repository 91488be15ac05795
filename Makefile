# Jilin-IRX build: synthesis, layout through placement, checks
include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Content stamps
# A checkout gives every committed file a new date. Steps therefore depend on a stamp
# that holds the digests of their committed inputs and changes its date only when one
# of them changes. The stamps are checked on every call, also under make -n.
STAMP_DIR = build/stamps
CONTENT_STAMP = scripts/content_stamp.sh

# RTL, package first
RTL_FILES = rtl/jilin_irx_pkg.sv $(filter-out rtl/jilin_irx_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Synthesis
SYNTH_DIR = build/synth
NETLIST = $(SYNTH_DIR)/jilin_irx.v
SDC = constraints/jilin_irx.sdc

synth: $(NETLIST)

$(STAMP_DIR)/synth.sha256: FORCE
	+@$(CONTENT_STAMP) $@ $(RTL_FILES) $(SDC) tools/synth.tcl

$(NETLIST): $(STAMP_DIR)/synth.sha256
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
# The flow redoes a stage when one of these hooks is newer than its database. It is told
# to take them as old, and the stamps below restart it when their content changes.
# Its calls carry a +, so that make -n also lists the flow's own steps.
FLOW_DATED_HOOKS = flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/fastroute.tcl
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_DIR) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) $(PNR_FLOW_SETTINGS) \
  -o $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil $(addprefix -o $(CURDIR)/,$(FLOW_DATED_HOOKS))

$(FLOW_RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

$(STAMP_DIR)/constraints.sha256: FORCE
	+@$(CONTENT_STAMP) $@ $(SDC)

$(FLOW_RESULTS)/1_2_yosys.sdc: $(STAMP_DIR)/constraints.sha256
	mkdir -p $(FLOW_RESULTS)
	cp $(SDC) $@

# Restarts
# A change of a stage's settings or hooks removes the stage's first database, and the
# flow then redoes it and every stage after. The floorplan stores the routing layers, so
# their hook counts as one of its own.
$(STAMP_DIR)/floorplan.sha256: FORCE
	+@$(CONTENT_STAMP) -s 'DONT_USE_CELLS=$(LAYOUT_DONT_USE)' $@ flow/config.mk \
	  flow/repair.tcl flow/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/macros.tcl \
	  flow/pdn.tcl flow/supply.tcl flow/fastroute.tcl

$(FLOW_DIR)/settings.stamp: $(STAMP_DIR)/floorplan.sha256
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/2_1_floorplan.odb
	touch $@

FLOW_LOGS = $(FLOW_DIR)/logs/asap7/jilin_irx/base

floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_DIR)/settings.stamp
	+$(PIN) $(FLOW) floorplan
	$(call check-flow-logs,$(FLOW_LOGS)/1_synth.log $(FLOW_LOGS)/2_1_floorplan.log)

$(STAMP_DIR)/place.sha256: FORCE
	+@$(CONTENT_STAMP) $@ flow/global_place.tcl flow/scan_stitch.tcl flow/port_buffers.tcl

$(FLOW_DIR)/scan.stamp: $(STAMP_DIR)/place.sha256
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/3_3_place_gp.odb
	touch $@

$(STAMP_DIR)/cts.sha256: FORCE
	+@$(CONTENT_STAMP) -s '$(subst $(CURDIR)/,,$(PNR_FLOW_SETTINGS))' $@ flow/clock_tree.tcl \
	  flow/cts.tcl flow/report_clock.tcl $(CLOCK_TREE_OPTIONS_FILE) $(SDC)

$(FLOW_DIR)/cts.stamp: $(STAMP_DIR)/cts.sha256
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/4_1_cts.odb
	touch $@

place: floorplan $(FLOW_DIR)/scan.stamp
	+$(PIN) $(FLOW) place

cts: place $(FLOW_DIR)/cts.stamp
	+$(PIN) $(FLOW) cts
	$(call check-flow-logs,$(FLOW_LOGS)/4_1_cts.log)

# Routing, the ECO on the routed database, the final database and its GDS
route: cts
	+$(PIN) $(FLOW) route

ECO_ODB = $(FLOW_RESULTS)/6_1_fill.odb

$(STAMP_DIR)/eco.sha256: FORCE
	+@$(CONTENT_STAMP) $@ flow/eco.tcl

$(ECO_ODB): $(FLOW_RESULTS)/5_route.odb $(STAMP_DIR)/eco.sha256
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_DIR)/reports/asap7/jilin_irx/base \
	  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" $(PNR_TOOL) flow/eco.tcl 2>&1 | tee $(FLOW_LOGS)/5_4_eco.log
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc

eco: route
	$(MAKE) --no-print-directory $(ECO_ODB)

FINAL_DEF = build/flow/jilin_irx_final.def
FINAL_GDS = build/flow/jilin_irx_final.gds
FINAL_NETLIST = build/flow/jilin_irx_final.v
FINAL_FUNCTIONAL_NETLIST = build/flow/jilin_irx_final_functional.v

$(STAMP_DIR)/final.sha256: FORCE
	+@$(CONTENT_STAMP) $@ flow/final.tcl

$(STAMP_DIR)/write_def.sha256: FORCE
	+@$(CONTENT_STAMP) $@ flow/write_def.tcl

$(FINAL_DEF): $(ECO_ODB) $(STAMP_DIR)/final.sha256 $(STAMP_DIR)/write_def.sha256
	+$(PIN) $(FLOW) do-6_final.sdc do-6_report
	STAGE_ODB=$(FLOW_RESULTS)/6_final.odb STAGE_DEF=$(FINAL_DEF) STAGE_NETLIST=$(FINAL_NETLIST) \
	  STAGE_FUNCTIONAL_NETLIST=$(FINAL_FUNCTIONAL_NETLIST) $(PNR_TOOL) flow/write_def.tcl

final: eco
	$(MAKE) --no-print-directory $(FINAL_DEF)

$(FINAL_GDS): $(FINAL_DEF)
	+$(PIN) $(FLOW) do-gds
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS)

gds: final
	$(MAKE) --no-print-directory $(FINAL_GDS)

routed-picture: final
	STAGE_DEF=$(FINAL_DEF) PICTURE=runs/routed.png QT_QPA_PLATFORM=offscreen ROUTED=1 \
	  $(VIEW_TOOL) scripts/picture.tcl

# README picture of the final layout: macros, cell density, pins by group and faint straps
PICTURE_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(foreach flavour,R L SL,$(PICTURE_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PICTURE_LEF_DIR)/fakeram_256x128.lef $(PICTURE_LEF_DIR)/fakeram7_256x256.lef

layout-picture: final
	python3 scripts/layout_picture.py --def $(FINAL_DEF) --lef $(PICTURE_LEFS) --out runs/layout.png

# Scan chains of the final layout, for the shift simulation
# The file follows the final DEF, so that the shift check never reads the chains of an
# older layout. The chains must be those that were stitched after placement.
FINAL_SCAN_CHAINS = build/flow/jilin_irx_final_scan_chains.txt
$(FINAL_SCAN_CHAINS): $(FINAL_DEF) flow/scan_chains.tcl
	STAGE_ODB=$(FLOW_RESULTS)/6_final.odb SCAN_CHAIN_FILE=$@.new \
	  $(PNR_TOOL) flow/scan_chains.tcl | grep '^Scan'
	diff <(grep -v '^#' $@.new) <(grep -v '^#' build/flow/jilin_irx_scan_chains.txt)
	mv $@.new $@

scan-chains: final
	$(MAKE) --no-print-directory $(FINAL_SCAN_CHAINS)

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

# Worst paths by unit of the final layout
# It reads the parasitics that a sign-off run extracted, one mode and corner a session,
# on the cores that a layout run leaves free.
PATHS_DEF ?= $(FINAL_DEF)
PATHS_PARASITICS ?= build/signoff/jilin_irx/parasitics
path-report:
	mkdir -p build/paths
	for run in func:SS func:FF shift:SS; do \
	  MODE=$${run%:*} CORNER=$${run#*:} STAGE_DEF=$(PATHS_DEF) PARASITICS_DIR=$(PATHS_PARASITICS) \
	    PROJECT_SDC=$(SDC) WORK_DIR=build/paths taskset -c 0-6 $(VIEW_TOOL) flow/report_paths.tcl \
	    | grep -v '^\[INFO' | tee build/paths/$${run%:*}_$${run#*:}.txt; \
	done

# Placed DEF for the early sign-off run, the check and the picture
PLACED_DEF = build/flow/jilin_irx_placed.def

PLACED_NETLIST = build/flow/jilin_irx_placed.v
PLACED_FUNCTIONAL_NETLIST = build/flow/jilin_irx_placed_functional.v

$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb $(STAMP_DIR)/write_def.sha256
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

# Whole sign-off of the six releases: each layout, its sign-off run and the project's own
# checks on it. Release 1.0's layout with release 1.1's ECO on it, release 2.0's then 2.3's
# layout, and release 2.1's then 2.2's are built side by side, each in a folder of its own, with the
# tools at the thread count of a run alone and on cores of its own (SIGNOFF_CPUS), since the
# layout tool's results depend on the thread count and not on the cores. The sign-off runs
# then go side by side on SIGNOFF_JOBS cores each: release 1.0's, then release 1.1's
# (eco.mk); release 2.0's (speed_grade.mk), whose frozen start is release 1.1's final DEF;
# release 2.1's (recovery.mk), whose frozen start is release 2.0's final DEF, then release
# 2.2's (repair.mk), whose frozen start is release 2.1's. Release 2.3's (accuracy.mk), whose
# frozen start is release 2.1's too, follows release 2.0's. Each frozen start is thus built
# before any sign-off run. A listed miss of one release does not stop the next.
# Each make below runs -j1, as the flow's stages rely on their order.
SIGNOFF_CPUS = 0-4 5-9 10-14
SIGNOFF_JOBS ?=
SIGNOFF_RUN = signoff run $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

signoff: eco-source recovery-source repair-source accuracy-source
	+$(MAKE) --no-print-directory -k -j3 --output-sync=target signoff-layout-1 signoff-layout-2 \
	  signoff-layout-3
	+$(MAKE) --no-print-directory -k -j3 --output-sync=target SIGNOFF_JOBS=5 \
	  signoff-runs-1 signoff-runs-2 signoff-runs-3

signoff-layout-1:
	+$(MAKE) --no-print-directory -j1 CPUS=$(word 1,$(SIGNOFF_CPUS)) gds eco-gds

signoff-layout-2:
	+$(MAKE) --no-print-directory -j1 CPUS=$(word 2,$(SIGNOFF_CPUS)) g25-gds accuracy-gds

signoff-layout-3:
	+$(MAKE) --no-print-directory -j1 CPUS=$(word 3,$(SIGNOFF_CPUS)) recovery-gds repair-gds

signoff-runs-1:
	+$(MAKE) --no-print-directory -j1 CPUS=$(word 1,$(SIGNOFF_CPUS)) signoff-1-0 eco-signoff

signoff-runs-2:
	+$(MAKE) --no-print-directory -j1 CPUS=$(word 2,$(SIGNOFF_CPUS)) g25-signoff accuracy-signoff

signoff-runs-3:
	+$(MAKE) --no-print-directory -j1 CPUS=$(word 3,$(SIGNOFF_CPUS)) recovery-signoff repair-signoff

signoff-1-0: gds
	$(SIGNOFF_RUN) signoff/jilin_irx.toml
	$(MAKE) --no-print-directory check-reset-final check-vt-share-final check-scan-final \
	  check-latency check-utilization

# CI: the six releases' checks side by side, each release's in order in a make of its
# own (-j1: the flow's stages and the checks on the placed DEF rely on that order). The
# patched sources are made first, since each release's copy starts from the one before
# it and two makes side by side would build the same copy at once. The layout, synthesis
# and equivalence tools keep their pinned cores and thread count, so that their results
# are those of a run alone; each release writes its own folders, and the stamps are safe
# under -j.
ci: eco-source recovery-source repair-source accuracy-source
	+$(MAKE) --no-print-directory -k -j6 --output-sync=target ci-in-order-ci-1-0 ci-in-order-eco-ci \
	  ci-in-order-g25-ci ci-in-order-recovery-ci ci-in-order-repair-ci ci-in-order-accuracy-ci

ci-in-order-%:
	+$(MAKE) --no-print-directory -k -j1 $*

ci-1-0: signoff-bench synth place check-floorplan check-floorplan-bad equivalence equivalence-place signoff-early \
  ci-checks

clean-flow:
	rm -rf build/flow

.PHONY: FORCE synth floorplan place cts route eco final gds routed-picture layout-picture clock-report path-report layout-report scan-chains placed-def picture check-floorplan check-floorplan-bad \
  equivalence equivalence-place equivalence-final signoff-bench signoff-early signoff signoff-1-0 signoff-layout-1 \
  signoff-layout-2 signoff-layout-3 signoff-runs-1 signoff-runs-2 signoff-runs-3 ci ci-1-0 clean-flow

include checks.mk
include eco.mk
include speed_grade.mk
include recovery.mk
include repair.mk
include accuracy.mk
include handoff.mk
