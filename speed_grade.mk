# Speed grade 1G25, included by the Makefile after eco.mk
# A new layout of release 1.1's RTL at the compute period of the level jilin_irx_1g25.

G25_LEVEL = jilin_irx_1g25
G25_LIMITS = signoff/$(G25_LEVEL).limits.toml
# A trial of other settings builds apart with G25_DIR=build/NAME.
G25_DIR ?= build/1g25
G25_STAMP_DIR = $(G25_DIR)/stamps
G25_SDC = constraints/jilin_irx_1g25.sdc

# Compute period of the level, in ps, from its limits
G25_PERIOD := $(shell python3 scripts/clock_period.py $(G25_LIMITS) clk)
export CLK_PERIOD_PS = $(G25_PERIOD)

# Sources
# Release 1.1's patched copy (eco.mk), unchanged: the speed grade needs no RTL change.
# Release 2.1 (recovery.mk) names its own copy, design file and configuration.
G25_SOURCE ?= $(ECO_SRC)
G25_SOURCE_APPLIED ?= $(ECO_APPLIED)
G25_DESIGN ?= speed_grade/jilin_irx_1g25.json
G25_RTL_FILES = $(G25_SOURCE)/rtl/jilin_irx_pkg.sv \
  $(filter-out %/jilin_irx_pkg.sv,$(shell LC_ALL=C ls $(G25_SOURCE)/rtl/*.sv 2>/dev/null))

# Synthesis at SS with RVT, LVT and SLVT
G25_SYNTH_DIR = $(G25_DIR)/synth
G25_NETLIST = $(G25_SYNTH_DIR)/jilin_irx.v

# Trials of the starting utilization set these (tools/synth_1g25.tcl); the release sets none.
G25_SYNTH_TRIAL = SYNTH_REGISTER_POLICY SYNTH_EFFORT SYNTH_GOAL

$(G25_STAMP_DIR)/synth.sha256: $(G25_SOURCE_APPLIED) FORCE
	+@$(CONTENT_STAMP) -s 'CLK_PERIOD_PS=$(G25_PERIOD)' \
	  $(foreach name,$(G25_SYNTH_TRIAL),$(if $($(name)),-s '$(name)=$($(name))')) \
	  $@ $(G25_SDC) tools/synth_1g25.tcl $(G25_RTL_FILES)

$(G25_NETLIST): $(G25_STAMP_DIR)/synth.sha256
	rm -rf $(G25_SYNTH_DIR)
	mkdir -p $(G25_SYNTH_DIR)
	$(SYNTH_TOOL_1G25) $(G25_SYNTH_DIR) $(G25_RTL_FILES) 2>&1 | tee $(G25_DIR)/synth.log

g25-synth: $(G25_NETLIST)

# Layout
# As release 1.0's (Makefile): the netlist is copied into the flow's results, and a
# change of a stage's settings or hooks removes its first database.
G25_FLOW_DIR = $(CURDIR)/$(G25_DIR)/flow
G25_RESULTS = $(G25_FLOW_DIR)/results/asap7/jilin_irx/base
G25_REPORTS = $(G25_FLOW_DIR)/reports/asap7/jilin_irx/base
G25_LOGS = $(G25_FLOW_DIR)/logs/asap7/jilin_irx/base
G25_CONFIG ?= flow/config_1g25.mk
# Settings files that a configuration includes beside release 1.0's
G25_CONFIG_INCLUDES ?=
G25_LAYOUT = $(G25_DIR)/flow/jilin_irx
G25_PLACED_DEF = $(G25_LAYOUT)_placed.def
G25_PLACED_NETLIST = $(G25_LAYOUT)_placed.v
G25_PLACED_FUNCTIONAL_NETLIST = $(G25_LAYOUT)_placed_functional.v
G25_SCAN_CHAINS = $(G25_LAYOUT)_scan_chains.txt
G25_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(G25_CONFIG) WORK_HOME=$(G25_FLOW_DIR) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(G25_NETLIST) $(PNR_FLOW_SETTINGS) \
  -o $(G25_RESULTS)/1_1_yosys_canonicalize.rtlil $(addprefix -o $(CURDIR)/,$(FLOW_DATED_HOOKS))

$(G25_RESULTS)/1_2_yosys.v: $(G25_NETLIST)
	mkdir -p $(G25_RESULTS)
	cp $< $@

$(G25_STAMP_DIR)/constraints.sha256: FORCE
	+@$(CONTENT_STAMP) -s 'CLK_PERIOD_PS=$(G25_PERIOD)' $@ $(G25_SDC)

$(G25_RESULTS)/1_2_yosys.sdc: $(G25_STAMP_DIR)/constraints.sha256
	mkdir -p $(G25_RESULTS)
	cp $(G25_SDC) $@

$(G25_STAMP_DIR)/floorplan.sha256: FORCE
	+@$(CONTENT_STAMP) -s 'DONT_USE_CELLS=$(LAYOUT_DONT_USE)' $@ $(G25_CONFIG) $(G25_CONFIG_INCLUDES) flow/config.mk \
	  flow/repair.tcl flow/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/macros.tcl \
	  flow/pdn.tcl flow/supply.tcl flow/fastroute.tcl

$(G25_FLOW_DIR)/settings.stamp: $(G25_STAMP_DIR)/floorplan.sha256
	mkdir -p $(G25_RESULTS)
	rm -f $(G25_RESULTS)/2_1_floorplan.odb
	touch $@

g25-floorplan: $(G25_RESULTS)/1_2_yosys.v $(G25_RESULTS)/1_2_yosys.sdc $(G25_FLOW_DIR)/settings.stamp
	+$(PIN) $(G25_FLOW) floorplan
	$(call check-flow-logs,$(G25_LOGS)/1_synth.log $(G25_LOGS)/2_1_floorplan.log)

# Release 2.1 adds the hooks of its spare cells.
G25_PLACE_HOOKS ?=

$(G25_STAMP_DIR)/place.sha256: FORCE
	+@$(CONTENT_STAMP) $@ flow/global_place.tcl flow/scan_stitch.tcl flow/port_buffers.tcl \
	  flow/place_repair_1g25.tcl $(G25_PLACE_HOOKS)

$(G25_FLOW_DIR)/scan.stamp: $(G25_STAMP_DIR)/place.sha256
	mkdir -p $(G25_RESULTS)
	rm -f $(G25_RESULTS)/3_3_place_gp.odb
	touch $@

g25-place: g25-floorplan $(G25_FLOW_DIR)/scan.stamp
	+$(PIN) $(G25_FLOW) place

$(G25_STAMP_DIR)/cts.sha256: FORCE
	+@$(CONTENT_STAMP) -s '$(subst $(CURDIR)/,,$(PNR_FLOW_SETTINGS))' $@ flow/clock_tree.tcl \
	  flow/cts.tcl flow/report_clock.tcl $(CLOCK_TREE_OPTIONS_FILE) $(G25_SDC)

$(G25_FLOW_DIR)/cts.stamp: $(G25_STAMP_DIR)/cts.sha256
	mkdir -p $(G25_RESULTS)
	rm -f $(G25_RESULTS)/4_1_cts.odb
	touch $@

g25-cts: g25-place $(G25_FLOW_DIR)/cts.stamp
	+$(PIN) $(G25_FLOW) cts
	$(call check-flow-logs,$(G25_LOGS)/4_1_cts.log)

g25-route: g25-cts
	+$(PIN) $(G25_FLOW) route

# Timing ECO on the routed database, the final database and its GDS
# Release 2.1 starts it from the database of its leakage recovery (recovery.mk).
G25_ECO_ODB = $(G25_RESULTS)/6_1_fill.odb
G25_ECO_START ?= 5_route

$(G25_STAMP_DIR)/eco.sha256: FORCE
	+@$(CONTENT_STAMP) $@ flow/eco_1g25.tcl

$(G25_ECO_ODB): $(G25_RESULTS)/$(G25_ECO_START).odb $(G25_STAMP_DIR)/eco.sha256
	FLOW_RESULTS=$(G25_RESULTS) FLOW_REPORTS=$(G25_REPORTS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	  ECO_START=$(G25_ECO_START) \
	  $(PNR_TOOL) flow/eco_1g25.tcl 2>&1 | tee $(G25_LOGS)/5_4_eco.log
	cp $(G25_RESULTS)/5_route.sdc $(G25_RESULTS)/6_1_fill.sdc

g25-eco: g25-route
	$(MAKE) --no-print-directory $(G25_ECO_ODB)

G25_FINAL_DEF = $(G25_LAYOUT)_final.def
G25_FINAL_NETLIST = $(G25_LAYOUT)_final.v
G25_FINAL_FUNCTIONAL_NETLIST = $(G25_LAYOUT)_final_functional.v
G25_FINAL_GDS = $(G25_LAYOUT)_final.gds
G25_FINAL_SCAN_CHAINS = $(G25_LAYOUT)_final_scan_chains.txt

$(G25_FINAL_DEF): $(G25_ECO_ODB) $(STAMP_DIR)/final.sha256 $(STAMP_DIR)/write_def.sha256
	+$(PIN) $(G25_FLOW) do-6_final.sdc do-6_report
	STAGE_ODB=$(G25_RESULTS)/6_final.odb STAGE_DEF=$@ STAGE_NETLIST=$(G25_FINAL_NETLIST) \
	  STAGE_FUNCTIONAL_NETLIST=$(G25_FINAL_FUNCTIONAL_NETLIST) $(PNR_TOOL) flow/write_def.tcl

g25-final: g25-eco
	$(MAKE) --no-print-directory $(G25_FINAL_DEF)

# The flow's merge streams the placement blockages to layer 31/0 and the outline to
# 235/0, so the GDS is copied with the kit's layers alone, as release 1.1's (eco.mk).
$(G25_FINAL_GDS): $(G25_FINAL_DEF) $(ECO_STAMP_DIR)/gds.sha256
	+$(PIN) $(G25_FLOW) do-gds
	python3 scripts/gds_kit_layers.py $(KIT_LAYERS) $(G25_RESULTS)/6_final.gds \
	  --outline $(ECO_GDS_OUTLINE) --out $@

g25-gds: g25-final
	$(MAKE) --no-print-directory $(G25_FINAL_GDS)

# Scan chains of the final layout, traced through the buffers that repair put into the links
$(G25_FINAL_SCAN_CHAINS): $(G25_FINAL_DEF) flow/scan_chains.tcl
	STAGE_ODB=$(G25_RESULTS)/6_final.odb SCAN_CHAIN_FILE=$@.new \
	  $(PNR_TOOL) flow/scan_chains.tcl | grep '^Scan'
	diff <(grep -v '^#' $@.new) <(grep -v '^#' $(G25_SCAN_CHAINS))
	mv $@.new $@

# Worst path of each class of the plan, placed and after the tree
G25_CLASSES = PROJECT_SDC=$(G25_SDC) $(PNR_TOOL) flow/report_classes.tcl | grep -v '^\[\|^read \|generated-by'

g25-classes: g25-cts
	mkdir -p $(G25_DIR)/classes
	STAGE_ODB=$(G25_RESULTS)/3_place.odb $(G25_CLASSES) | tee $(G25_DIR)/classes/placed.txt
	STAGE_ODB=$(G25_RESULTS)/4_cts.odb CLOCK_TREE_BUILT=1 $(G25_CLASSES) | tee $(G25_DIR)/classes/cts.txt

# The project's own checks on the final layout
G25_CHECKS_DIR = $(G25_DIR)/checks

g25-check-reset: $(G25_FINAL_DEF) $(CELL_MODELS)
	tclsh scripts/reset_watch.tcl netlist $(G25_FINAL_NETLIST) $(G25_CHECKS_DIR)/reset/watch.sv
	tools/reset_sim.sh $(G25_CHECKS_DIR)/reset/sim.log $(G25_FINAL_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) \
	  $(G25_CHECKS_DIR)/reset/watch.sv

# Release 2.1 holds its final layout below release 2.0's share as well (recovery.mk).
G25_VT_SHARE_LIMIT ?=

g25-check-vt-share: $(G25_FINAL_DEF)
	tclsh scripts/check_vt_share.tcl $(G25_FINAL_DEF) $(G25_VT_SHARE_LIMIT)

# Four-state reset on the sources and on the synthesized netlist
g25-check-reset-rtl: $(G25_NETLIST)
	tclsh scripts/reset_watch.tcl rtl $(G25_NETLIST) $(G25_CHECKS_DIR)/reset_rtl/watch.sv
	tools/reset_sim.sh $(G25_CHECKS_DIR)/reset_rtl/sim.log $(G25_RTL_FILES) tb/models/*.sv \
	  $(G25_CHECKS_DIR)/reset_rtl/watch.sv

g25-check-reset-netlist: $(G25_NETLIST) $(CELL_MODELS)
	tclsh scripts/reset_watch.tcl netlist $(G25_NETLIST) $(G25_CHECKS_DIR)/reset_netlist/watch.sv
	tools/reset_sim.sh $(G25_CHECKS_DIR)/reset_netlist/sim.log $(G25_NETLIST) $(CELL_MODELS) \
	  $(SRAM_MODELS) $(G25_CHECKS_DIR)/reset_netlist/watch.sv

g25-check-vt-share-placed: $(G25_PLACED_DEF)
	tclsh scripts/check_vt_share.tcl $(G25_PLACED_DEF)

g25-check-scan: $(G25_FINAL_SCAN_CHAINS)
	scripts/scan_shift.sh $(G25_FINAL_NETLIST) $(G25_FINAL_SCAN_CHAINS) $(G25_CHECKS_DIR)/scan

# Release 2.1 counts its spare cells into the start (recovery.mk).
G25_UTILIZATION_OPTIONS ?=

# The start before placement, on the floorplan's outline, with the spares' planned area
G25_FLOORPLAN_DEF = $(G25_LAYOUT)_floorplan.def
G25_UTILIZATION_START_OPTIONS ?=

$(G25_FLOORPLAN_DEF): $(G25_RESULTS)/2_1_floorplan.odb $(STAMP_DIR)/write_def.sha256
	STAGE_ODB=$< STAGE_DEF=$@ $(PNR_TOOL) flow/write_def.tcl

g25-check-utilization-start: g25-floorplan
	$(MAKE) --no-print-directory $(G25_FLOORPLAN_DEF)
	STAGE_DEF=$(G25_FLOORPLAN_DEF) NETLIST=$(G25_NETLIST) $(G25_UTILIZATION_START_OPTIONS) \
	  $(VIEW_TOOL) scripts/check_utilization.tcl

g25-check-utilization: $(G25_PLACED_DEF) $(G25_NETLIST)
	STAGE_DEF=$(G25_PLACED_DEF) NETLIST=$(G25_NETLIST) $(G25_UTILIZATION_OPTIONS) \
	  $(VIEW_TOOL) scripts/check_utilization.tcl

# SRAM read to write-back in the FFT unit bench, on the speed grade's sources
g25-check-latency: $(G25_SOURCE_APPLIED)
	BENCH_SOURCE=$(G25_SOURCE) BENCH_DESIGN=$(G25_DESIGN) BENCH_OUT=$(G25_DIR)/tb \
	  BENCH_PERIOD_NS=$(shell awk 'BEGIN { print $(G25_PERIOD) / 1000 }') THREADS=4 scripts/run_bench.sh fft
	tclsh scripts/check_latency.tcl $(G25_DIR)/tb/fft/run.log

g25-check-gds: $(G25_FINAL_GDS)
	python3 scripts/gds_kit_layers.py $(KIT_LAYERS) $(G25_FINAL_GDS)

g25-equivalence-final: $(G25_FINAL_DEF)
	$(call run-equivalence,$(G25_DIR)/equivalence_final,$(G25_FINAL_FUNCTIONAL_NETLIST),$(G25_SYNTH_DIR)/stages,$(G25_RTL_FILES),$(EQ_LAYOUT_KEYS),$(EQ_LAYOUT_REF),$(SS_LIBS_1G25))

# Leakage of the final layout at SS, TT and FF, by threshold flavour and for the macros
g25-leakage: $(G25_FINAL_DEF)
	for corner in SS TT FF; do \
	  STAGE_ODB=$(G25_RESULTS)/6_final.odb CORNER=$$corner $(PNR_TOOL) flow/report_leakage.tcl \
	    | grep -v '^\[\|^read \|generated-by' || exit 1; \
	done | tee $(G25_DIR)/leakage.txt

# Standard-cell leakage at SS against a bound that release 2.1 sets
G25_LEAKAGE_LIMIT_MW ?=

g25-check-leakage: g25-leakage
	tclsh scripts/check_leakage.tcl $(G25_DIR)/leakage.txt SS $(G25_LEAKAGE_LIMIT_MW)

g25-timing: $(G25_FINAL_GDS)
	signoff run $(G25_SIGNOFF) --only slack,electrical --out $(G25_DIR)/signoff_timing

# Placed DEF and netlists

$(G25_PLACED_DEF): $(G25_RESULTS)/3_place.odb $(STAMP_DIR)/write_def.sha256
	STAGE_ODB=$< STAGE_DEF=$@ STAGE_NETLIST=$(G25_PLACED_NETLIST) \
	  STAGE_FUNCTIONAL_NETLIST=$(G25_PLACED_FUNCTIONAL_NETLIST) $(PNR_TOOL) flow/write_def.tcl

g25-placed-def: g25-place
	$(MAKE) --no-print-directory $(G25_PLACED_DEF)

# Floorplan and scan targets on the placed design. The routing layers are release
# 1.0's settings, which the speed grade's include.
# Release 2.1 also checks its spare cells (recovery.mk).
G25_FLOORPLAN_OPTIONS ?=

g25-check-floorplan: g25-placed-def
	STAGE_DEF=$(G25_PLACED_DEF) FLOW_CONFIG=flow/config.mk $(G25_FLOORPLAN_OPTIONS) \
	  $(VIEW_TOOL) scripts/check_floorplan.tcl

# Equivalence of the synthesized and the placed netlist with the RTL
g25-equivalence: $(G25_NETLIST)
	$(call run-equivalence,$(G25_DIR)/equivalence,$(G25_NETLIST),$(G25_SYNTH_DIR)/stages,$(G25_RTL_FILES),,,$(SS_LIBS_1G25))

g25-equivalence-place: g25-placed-def
	$(call run-equivalence,$(G25_DIR)/equivalence_place,$(G25_PLACED_FUNCTIONAL_NETLIST),$(G25_SYNTH_DIR)/stages,$(G25_RTL_FILES),$(EQ_LAYOUT_KEYS),$(EQ_LAYOUT_REF),$(SS_LIBS_1G25))

# Sign-off
G25_SIGNOFF ?= signoff/jilin_irx_1g25.toml
# Own checks that release 2.1 adds (recovery.mk)
G25_SIGNOFF_CHECKS ?=

# Whole sign-off of the speed grade's layout, then the project's own checks on it. The
# starting utilization is a listed miss (signoff/pending), so it runs last and the others
# run whatever it gives.
g25-signoff: g25-gds
	$(SIGNOFF_RUN) $(G25_SIGNOFF)
	$(MAKE) --no-print-directory -k g25-check-reset g25-check-vt-share g25-check-scan g25-check-gds \
	  g25-equivalence-final g25-check-latency $(G25_SIGNOFF_CHECKS) g25-check-utilization

G25_BENCH_OUT ?= build/signoff/ci_bench_1g25

g25-signoff-bench: $(G25_SOURCE_APPLIED)
	signoff run $(G25_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(G25_BENCH_OUT)

g25-signoff-early: g25-placed-def
	signoff run $(G25_SIGNOFF) --early $(G25_PLACED_DEF)

g25-ci: g25-signoff-bench g25-place g25-check-floorplan g25-check-vt-share-placed g25-check-latency \
  g25-equivalence g25-equivalence-place g25-signoff-early

.PHONY: g25-synth g25-floorplan g25-place g25-cts g25-route g25-eco g25-final g25-gds \
  g25-classes g25-leakage g25-check-leakage g25-check-utilization-start g25-check-reset g25-check-reset-rtl g25-check-reset-netlist g25-check-vt-share g25-check-vt-share-placed g25-check-scan \
  g25-check-utilization g25-check-latency g25-check-gds g25-equivalence-final g25-timing g25-signoff g25-placed-def \
  g25-layout-picture \
  g25-check-floorplan g25-equivalence g25-equivalence-place g25-signoff-bench g25-signoff-early g25-ci

# README picture of the speed grade's layout
G25_PICTURE ?= runs/layout_2_0.png
# Release 2.1 marks its spare clusters (recovery.mk).
G25_PICTURE_OPTIONS ?=

g25-layout-picture: $(G25_FINAL_DEF)
	python3 scripts/layout_picture.py --def $(G25_FINAL_DEF) --lef $(PICTURE_LEFS) --out $(G25_PICTURE) \
	  $(G25_PICTURE_OPTIONS)
