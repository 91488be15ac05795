# Functional ECO on release 1.0's final database, included by the Makefile

ECO_DIR = build/eco
ECO_STAMP_DIR = $(ECO_DIR)/stamps
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))

# Patched sources
# The copy holds rtl/ and tb/, and every other top-level folder or file that a patch names.
ECO_SRC = $(ECO_DIR)/src
ECO_APPLIED = $(ECO_SRC)/patches.txt
ECO_SOURCE_ITEMS = $(sort rtl tb $(shell sed -n 's|^+++ [^/]*/\([^/[:space:]]*\).*|\1|p' $(ECO_PATCHES) /dev/null))
ECO_SOURCE_FILES = $(sort $(shell find $(wildcard $(ECO_SOURCE_ITEMS)) -type f))
# The list is read when a recipe runs, since the patches may add files.
ECO_RTL_FILES = $(ECO_SRC)/rtl/jilin_irx_pkg.sv \
  $(filter-out %/jilin_irx_pkg.sv,$(shell LC_ALL=C ls $(ECO_SRC)/rtl/*.sv 2>/dev/null))

$(ECO_STAMP_DIR)/source.sha256: FORCE
	+@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	+@$(CONTENT_STAMP) $@ $(ECO_PATCHES) $(ECO_SOURCE_FILES)

$(ECO_APPLIED): $(ECO_STAMP_DIR)/source.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(wildcard $(ECO_SOURCE_ITEMS)) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; \
	  echo $$patch >> $@.new; \
	done
	mv $@.new $@

eco-source: $(ECO_APPLIED)

# Synthesis of the patched RTL, with the release's script and constraints
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/jilin_irx.v

# The patched RTL is digested after the copy is made, so that a change of the testbench
# alone leaves the netlist and the layout as they are.
$(ECO_STAMP_DIR)/synth.sha256: $(ECO_APPLIED) FORCE
	+@$(CONTENT_STAMP) $@ $(SDC) tools/synth.tcl $(ECO_RTL_FILES)

$(ECO_NETLIST): $(ECO_STAMP_DIR)/synth.sha256
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH_TOOL) $(ECO_SYNTH_DIR) $(ECO_RTL_FILES) 2>&1 | tee $(ECO_DIR)/synth.log

eco-synth: $(ECO_NETLIST)

eco-equivalence: $(ECO_NETLIST)
	$(call run-equivalence,$(ECO_DIR)/equivalence,$(ECO_NETLIST),$(ECO_SYNTH_DIR)/stages,$(ECO_RTL_FILES))

# Edit of the final database
# The registers whose fan-in changed are found by comparing both synthesized netlists,
# and their new cones are written as database commands against the release's final
# netlist and scan chains.
ECO_EDIT_DIR = $(ECO_DIR)/edit
ECO_EDIT = $(ECO_EDIT_DIR)/edit.tcl
ECO_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
ECO_LEFS = $(foreach flavour,R L SL,$(ECO_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(ECO_LEF_DIR)/fakeram_256x128.lef $(ECO_LEF_DIR)/fakeram7_256x256.lef

ECO_START_CHAINS = $(ECO_EDIT_DIR)/start_scan_chains.txt

$(ECO_STAMP_DIR)/compare.sha256: FORCE
	+@$(CONTENT_STAMP) $@ scripts/eco_compare.py flow/scan_chains.tcl

# The chains as the final database holds them, traced afresh
$(ECO_START_CHAINS): $(FINAL_DEF) $(ECO_STAMP_DIR)/compare.sha256
	mkdir -p $(ECO_EDIT_DIR)
	STAGE_ODB=$(FLOW_RESULTS)/6_final.odb SCAN_CHAIN_FILE=$@.new $(PNR_TOOL) flow/scan_chains.tcl | grep '^Scan'
	mv $@.new $@

$(ECO_EDIT): $(NETLIST) $(ECO_NETLIST) $(FINAL_DEF) $(ECO_START_CHAINS) $(ECO_STAMP_DIR)/compare.sha256
	mkdir -p $(ECO_EDIT_DIR)
	python3 scripts/eco_compare.py --old $(NETLIST) --new $(ECO_NETLIST) --final $(FINAL_NETLIST) \
	  --chains $(ECO_START_CHAINS) --lef $(ECO_LEFS) --liberty $(filter %.lib.gz,$(SS_LIBS)) \
	  --rtl $(ECO_SRC)/rtl --patch $(ECO_PATCHES) --work $(ECO_EDIT_DIR)/miter \
	  --edit $@.new --report $(ECO_EDIT_DIR)/compare.txt
	mv $@.new $@

eco-edit: final
	$(MAKE) --no-print-directory $(ECO_EDIT)

# ECO stage on the release's final database
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_RESULTS = $(ECO_FLOW_DIR)/results
ECO_REPORTS = $(ECO_FLOW_DIR)/reports
ECO_LOGS = $(ECO_FLOW_DIR)/logs
ECO_FINAL_ODB = $(ECO_RESULTS)/eco_final.odb
flow_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)

$(ECO_STAMP_DIR)/stage.sha256: FORCE
	+@$(CONTENT_STAMP) $@ flow/eco_functional.tcl flow/fastroute.tcl

$(ECO_FINAL_ODB): $(ECO_EDIT) $(FINAL_DEF) $(ECO_STAMP_DIR)/stage.sha256
	mkdir -p $(ECO_LOGS)
	THREADS=$(THREADS) ECO_START_ODB=$(FLOW_RESULTS)/6_final.odb ECO_START_SDC=$(FLOW_RESULTS)/6_final.sdc \
	  ECO_START_DRC=$(FLOW_DIR)/reports/asap7/jilin_irx/base/5_route_drc.rpt ECO_EDIT=$(ECO_EDIT) \
	  ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	  PLACE_DENSITY=$(call flow_setting,PLACE_DENSITY) FASTROUTE_TCL=flow/fastroute.tcl \
	  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call flow_setting,MIN_CLK_ROUTING_LAYER) \
	  $(PNR_TOOL) flow/eco_functional.tcl 2>&1 | tee $(ECO_LOGS)/eco.log
	grep '^ECO: ' $(ECO_LOGS)/eco.log > $(ECO_REPORTS)/eco_figures.txt

eco-layout: final
	$(MAKE) --no-print-directory $(ECO_FINAL_ODB)

# DEF, netlists and scan chains of the ECO's final database
ECO_LAYOUT = $(ECO_FLOW_DIR)/jilin_irx_eco
ECO_DEF = $(ECO_LAYOUT).def
ECO_FINAL_NETLIST = $(ECO_LAYOUT).v
ECO_FUNCTIONAL_NETLIST = $(ECO_LAYOUT)_functional.v
ECO_SCAN_CHAINS = $(ECO_LAYOUT)_scan_chains.txt
ECO_GDS = $(ECO_LAYOUT).gds

$(ECO_STAMP_DIR)/write_def.sha256: FORCE
	+@$(CONTENT_STAMP) $@ flow/write_def.tcl flow/scan_chains.tcl

$(ECO_DEF): $(ECO_FINAL_ODB) $(ECO_STAMP_DIR)/write_def.sha256
	STAGE_ODB=$(ECO_FINAL_ODB) STAGE_DEF=$@ STAGE_NETLIST=$(ECO_FINAL_NETLIST) \
	  STAGE_FUNCTIONAL_NETLIST=$(ECO_FUNCTIONAL_NETLIST) $(PNR_TOOL) flow/write_def.tcl

$(ECO_SCAN_CHAINS): $(ECO_DEF)
	STAGE_ODB=$(ECO_FINAL_ODB) SCAN_CHAIN_FILE=$@.new $(PNR_TOOL) flow/scan_chains.tcl | grep '^Scan'
	mv $@.new $@

eco-final: eco-layout
	$(MAKE) --no-print-directory $(ECO_DEF) $(ECO_SCAN_CHAINS)

# GDS of the ECO
# The flow's merge streams the DEF's placement blockages to layer 31/0 and the die outline
# to 235/0, neither of them a layer of the kit. The merged GDS is therefore copied with the
# kit's layers alone, the outline moved to the kit's boundary layer.
ECO_MERGE_DIR = $(CURDIR)/$(ECO_DIR)/merge
ECO_MERGE_RESULTS = $(ECO_MERGE_DIR)/results/asap7/jilin_irx/base
ECO_GDS_OUTLINE = 235/0:100/0
KIT_LAYERS ?= $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
ECO_MERGE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_MERGE_DIR) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

$(ECO_STAMP_DIR)/gds.sha256: FORCE
	+@$(CONTENT_STAMP) $@ scripts/gds_kit_layers.py

$(ECO_GDS): $(ECO_DEF) $(ECO_STAMP_DIR)/gds.sha256
	rm -rf $(ECO_MERGE_DIR)
	mkdir -p $(ECO_MERGE_RESULTS) $(ECO_MERGE_DIR)/logs/asap7/jilin_irx/base
	cp $(ECO_DEF) $(ECO_MERGE_RESULTS)/6_final.def
	+$(PIN) $(ECO_MERGE) do-gds
	python3 scripts/gds_kit_layers.py $(KIT_LAYERS) $(ECO_MERGE_RESULTS)/6_final.gds \
	  --outline $(ECO_GDS_OUTLINE) --out $@

eco-gds: eco-final
	$(MAKE) --no-print-directory $(ECO_GDS)

# Checks of the ECO's layout
# The final functional netlist against the patched RTL, the shift through every chain,
# and timing and electrical limits at sign-off on the ECO's DEF.
eco-equivalence-final: eco-final
	$(call run-equivalence,$(ECO_DIR)/equivalence_final,$(ECO_FUNCTIONAL_NETLIST),$(ECO_SYNTH_DIR)/stages,$(ECO_RTL_FILES),$(EQ_LAYOUT_KEYS),$(EQ_LAYOUT_REF))

eco-check-scan: eco-final
	scripts/scan_shift.sh $(ECO_FINAL_NETLIST) $(ECO_SCAN_CHAINS) $(ECO_DIR)/checks/scan

eco-timing: eco-gds
	signoff run signoff/jilin_irx_sco.toml --only slack,electrical --out $(ECO_DIR)/signoff_timing

# Four-state reset and SLVT share on the ECO's final netlist and DEF
eco-check-reset: eco-final $(CELL_MODELS)
	tclsh scripts/reset_watch.tcl netlist $(ECO_FINAL_NETLIST) $(ECO_CHECKS_DIR)/reset/watch.sv
	tools/reset_sim.sh $(ECO_CHECKS_DIR)/reset/sim.log $(ECO_FINAL_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) \
	  $(ECO_CHECKS_DIR)/reset/watch.sv

eco-check-vt-share: eco-final
	tclsh scripts/check_vt_share.tcl $(ECO_DEF)

# The GDS holds the kit's layers alone
eco-check-gds: eco-gds
	python3 scripts/gds_kit_layers.py $(KIT_LAYERS) $(ECO_GDS)

# Frozen parts for sign-off
# The except list names every cell that the ECO removed or moved and every register it
# added. It is committed as signoff/jilin_irx_sco_frozen.toml, and sign-off compares
# that copy with this one. After a change of the ECO, make eco-frozen renews the copy.
ECO_FROZEN = $(ECO_DIR)/jilin_irx_sco_frozen.toml

$(ECO_FROZEN): $(ECO_FINAL_ODB) scripts/frozen_except.py
	python3 scripts/frozen_except.py $(ECO_REPORTS)/eco_cells.txt $(FINAL_DEF) $@

eco-frozen: eco-layout
	$(MAKE) --no-print-directory $(ECO_FROZEN)
	cp $(ECO_FROZEN) signoff/jilin_irx_sco_frozen.toml

# README picture of release 1.1's layout, with the cells that the ECO added marked
eco-layout-picture: eco-final
	python3 scripts/layout_picture.py --def $(ECO_DEF) --lef $(PICTURE_LEFS) --out runs/layout_1_1.png \
	  --highlight $(ECO_REPORTS)/eco_cells.txt

# CI: the sign-off command's function checks on the patched sources, the synthesized
# netlist against them, and the early run on that netlist
eco-signoff-bench: eco-source
	signoff run signoff/jilin_irx_sco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench_sco

eco-signoff-early: eco-synth
	signoff run signoff/jilin_irx_sco.toml --early $(ECO_NETLIST)

eco-ci: eco-signoff-bench eco-equivalence eco-signoff-early

# Whole sign-off of release 1.1's layout, then the project's own checks on it
eco-signoff: eco-gds
	$(MAKE) --no-print-directory $(ECO_FROZEN)
	$(SIGNOFF_RUN) signoff/jilin_irx_sco.toml
	$(MAKE) --no-print-directory eco-check-reset eco-check-vt-share eco-check-scan eco-check-gds \
	  eco-equivalence-final check-latency eco-check-gds-bad eco-compare-bad

# The same checks on inputs that they must refuse: the release's GDS, which holds the
# blockage layer, and a final netlist that lacks a register of the tracker
ECO_CHECKS_DIR = $(ECO_DIR)/checks
ECO_COMPARE_BAD = tests/cases/eco_compare_bad

eco-check-gds-bad: $(FINAL_GDS)
	mkdir -p $(ECO_CHECKS_DIR)
	$(REFUSES) $(ECO_CHECKS_DIR)/gds_bad.log 'layer 31/0 .* is not in the kit' \
	  python3 scripts/gds_kit_layers.py $(KIT_LAYERS) $(FINAL_GDS)

eco-compare-bad: $(ECO_NETLIST) $(FINAL_DEF) $(ECO_START_CHAINS)
	mkdir -p $(ECO_CHECKS_DIR)/compare_bad
	sed -f $(ECO_COMPARE_BAD)/drop_register.sed $(FINAL_NETLIST) > $(ECO_CHECKS_DIR)/compare_bad/jilin_irx.v
	if cmp -s $(FINAL_NETLIST) $(ECO_CHECKS_DIR)/compare_bad/jilin_irx.v; then echo "drop_register.sed changed nothing"; exit 1; fi
	$(REFUSES) $(ECO_CHECKS_DIR)/compare_bad.log 'not in the final netlist' \
	  python3 scripts/eco_compare.py --old $(NETLIST) --new $(ECO_NETLIST) \
	  --final $(ECO_CHECKS_DIR)/compare_bad/jilin_irx.v --chains $(ECO_START_CHAINS) --lef $(ECO_LEFS) \
	  --liberty $(filter %.lib.gz,$(SS_LIBS)) --rtl $(ECO_SRC)/rtl --patch $(ECO_PATCHES) \
	  --work $(ECO_CHECKS_DIR)/compare_bad/miter --edit $(ECO_CHECKS_DIR)/compare_bad/edit.tcl \
	  --report $(ECO_CHECKS_DIR)/compare_bad/compare.txt

.PHONY: eco-source eco-synth eco-equivalence eco-edit eco-layout eco-final eco-gds \
  eco-equivalence-final eco-check-scan eco-timing eco-check-reset eco-check-vt-share eco-check-gds \
  eco-frozen eco-layout-picture eco-signoff-bench eco-signoff-early eco-ci eco-signoff eco-check-gds-bad eco-compare-bad
