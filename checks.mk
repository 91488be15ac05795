# Project checks beside sign-off, included by the Makefile

CHECKS_DIR = build/checks
CELL_MODELS = $(CHECKS_DIR)/cells/asap7_cells.v
SRAM_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeram7_256x256.sv
FINAL_DEF ?= build/flow/jilin_irx_final.def
FINAL_NETLIST ?= build/flow/jilin_irx_final.v
REFUSES = scripts/expect_refusal.sh

$(STAMP_DIR)/cell_models.sha256: FORCE
	+@$(CONTENT_STAMP) $@ scripts/cell_models.sh

$(CELL_MODELS): $(STAMP_DIR)/cell_models.sha256
	scripts/cell_models.sh $@

# Four-state reset
RESET_DIR = $(CHECKS_DIR)/reset
RESET_BAD = tests/cases/reset_gate_bad

check-reset: check-reset-netlist check-reset-rtl

check-reset-netlist: $(NETLIST) $(CELL_MODELS)
	tclsh scripts/reset_watch.tcl netlist $(NETLIST) $(RESET_DIR)/netlist/watch.sv
	tools/reset_sim.sh $(RESET_DIR)/netlist/sim.log $(NETLIST) $(CELL_MODELS) $(SRAM_MODELS) \
	  $(RESET_DIR)/netlist/watch.sv

check-reset-final: $(FINAL_DEF) $(CELL_MODELS)
	tclsh scripts/reset_watch.tcl netlist $(FINAL_NETLIST) $(RESET_DIR)/final/watch.sv
	tools/reset_sim.sh $(RESET_DIR)/final/sim.log $(FINAL_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) \
	  $(RESET_DIR)/final/watch.sv

check-reset-rtl: $(NETLIST)
	tclsh scripts/reset_watch.tcl rtl $(NETLIST) $(RESET_DIR)/rtl/watch.sv
	tools/reset_sim.sh $(RESET_DIR)/rtl/sim.log $(RTL_FILES) tb/models/*.sv $(RESET_DIR)/rtl/watch.sv

check-reset-bad: $(NETLIST) $(CELL_MODELS)
	rm -rf $(RESET_DIR)/bad
	mkdir -p $(RESET_DIR)/bad
	cp -r rtl $(RESET_DIR)/bad/rtl
	patch -s -d $(RESET_DIR)/bad -p1 < $(RESET_BAD)/ungated_reset.patch
	tclsh scripts/reset_watch.tcl rtl $(NETLIST) $(RESET_DIR)/bad/watch_rtl.sv
	$(REFUSES) $(RESET_DIR)/bad/rtl.log 'clock gate .*u_pipe_gate.* enable at 0 in reset' \
	  tools/reset_sim.sh $(RESET_DIR)/bad/rtl_sim.log $(patsubst rtl/%,$(RESET_DIR)/bad/rtl/%,$(RTL_FILES)) \
	  tb/models/*.sv $(RESET_DIR)/bad/watch_rtl.sv
	sed -f $(RESET_BAD)/netlist.sed $(NETLIST) > $(RESET_DIR)/bad/jilin_irx.v
	if cmp -s $(NETLIST) $(RESET_DIR)/bad/jilin_irx.v; then echo "netlist.sed found no clock gate"; exit 1; fi
	tclsh scripts/reset_watch.tcl netlist $(RESET_DIR)/bad/jilin_irx.v $(RESET_DIR)/bad/watch_netlist.sv
	$(REFUSES) $(RESET_DIR)/bad/netlist.log 'register u_equalizer.stage_valid.* is unknown' \
	  tools/reset_sim.sh $(RESET_DIR)/bad/netlist_sim.log $(RESET_DIR)/bad/jilin_irx.v $(CELL_MODELS) \
	  $(SRAM_MODELS) $(RESET_DIR)/bad/watch_netlist.sv

# SLVT share
check-vt-share: check-vt-share-placed

check-vt-share-placed: $(PLACED_DEF)
	tclsh scripts/check_vt_share.tcl $(PLACED_DEF)

check-vt-share-final: $(FINAL_DEF)
	tclsh scripts/check_vt_share.tcl $(FINAL_DEF)

check-vt-share-bad:
	$(REFUSES) $(CHECKS_DIR)/vt_share_bad.log 'SLVT share .* is over 25' \
	  tclsh scripts/check_vt_share.tcl tests/cases/slvt_bad/jilin_irx.def
	$(REFUSES) $(CHECKS_DIR)/vt_share_missing.log 'cannot read' \
	  tclsh scripts/check_vt_share.tcl $(CHECKS_DIR)/missing.def

# Utilization over the L
check-utilization: $(PLACED_DEF) $(NETLIST)
	STAGE_DEF=$(PLACED_DEF) NETLIST=$(NETLIST) $(VIEW_TOOL) scripts/check_utilization.tcl

check-utilization-bad:
	$(REFUSES) $(CHECKS_DIR)/utilization_bad.log 'starting utilization .* is not 47%' \
	  env STAGE_DEF=tests/cases/utilization_bad/jilin_irx.def NETLIST=tests/cases/utilization_bad/jilin_irx.v \
	  $(VIEW_TOOL) scripts/check_utilization.tcl
	$(REFUSES) $(CHECKS_DIR)/utilization_missing.log 'cannot be read' \
	  env STAGE_DEF=tests/cases/utilization_bad/jilin_irx.def NETLIST=$(CHECKS_DIR)/missing.v \
	  $(VIEW_TOOL) scripts/check_utilization.tcl

# SRAM read to write-back latency
check-latency:
	THREADS=4 scripts/run_bench.sh fft
	tclsh scripts/check_latency.tcl build/tb/fft/run.log

check-latency-bad:
	$(REFUSES) $(CHECKS_DIR)/latency_bad.log 'fft_read_to_writeback_cycles is 15 cycles, over 14' \
	  tclsh scripts/check_latency.tcl tests/cases/latency_bad/run.log
	$(REFUSES) $(CHECKS_DIR)/latency_missing.log 'cannot read' \
	  tclsh scripts/check_latency.tcl $(CHECKS_DIR)/missing.log

# Scan shift
# Chains are stitched after global placement, so the placed netlist already has them.
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_CHAINS ?= build/flow/jilin_irx_scan_chains.txt
FINAL_SCAN_CHAINS ?= build/flow/jilin_irx_final_scan_chains.txt

check-scan: check-scan-placed

check-scan-placed: $(PLACED_DEF) $(SCAN_CHAINS)
	scripts/scan_shift.sh $(PLACED_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/placed

# The final layout has its own chain file, traced through the buffers that repair put
# into the links.
check-scan-final: $(FINAL_DEF) $(FINAL_SCAN_CHAINS)
	scripts/scan_shift.sh $(FINAL_NETLIST) $(FINAL_SCAN_CHAINS) $(SCAN_DIR)/final

check-scan-bad: $(PLACED_DEF) $(SCAN_CHAINS)
	mkdir -p $(SCAN_DIR)/bad
	tclsh tests/cases/scan_chain_bad/break_chain.tcl $(SCAN_CHAINS) $(PLACED_NETLIST) $(SCAN_DIR)/bad/jilin_irx.v
	$(REFUSES) $(SCAN_DIR)/bad.log 'chain 3: .* bits wrong' \
	  scripts/scan_shift.sh $(SCAN_DIR)/bad/jilin_irx.v $(SCAN_CHAINS) $(SCAN_DIR)/bad

# Reference model
model-selftest:
	python3 -m model.selftest

# The checks' bad inputs (folders ending in _bad) share tests/cases with the model's
# cases, so the model's cases are compared in a copy without them.
model-cases:
	python3 -m model.gen_cases --check

# CI
ci-checks: check-reset check-reset-bad check-vt-share-placed check-vt-share-bad \
  check-utilization check-utilization-bad check-latency check-latency-bad \
  check-scan-placed check-scan-bad model-selftest model-cases

.PHONY: check-reset check-reset-netlist check-reset-final check-reset-rtl check-reset-bad \
  check-vt-share check-vt-share-placed check-vt-share-final check-vt-share-bad \
  check-utilization check-utilization-bad check-latency check-latency-bad \
  check-scan check-scan-placed check-scan-final check-scan-bad model-selftest model-cases ci-checks
