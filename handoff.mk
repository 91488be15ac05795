# Hand-off views of the final database, included by the Makefile
# They are built from the files of the last 'make gds' and never start the flow.

HANDOFF_DIR = build/handoff
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_DEF ?= build/flow/jilin_irx_final.def
FINAL_GDS ?= build/flow/jilin_irx_final.gds
FINAL_NETLIST ?= build/flow/jilin_irx_final.v
VIEWS = HANDOFF_DIR=$(HANDOFF_DIR) FINAL_ODB=$(FINAL_ODB) PROJECT_SDC=$(SDC)

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/jilin_irx,.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc _pins.txt)

# The views are read back, and the abstract, the models and the netlist must have the
# same signal pins.
handoff: $(HANDOFF_VIEWS)
	HANDOFF_DIR=$(HANDOFF_DIR) $(VIEW_TOOL) scripts/check_views.tcl

# Script stamps
$(STAMP_DIR)/views.sha256: FORCE
	+@$(CONTENT_STAMP) $@ scripts/write_views.tcl

$(STAMP_DIR)/abstract.sha256: FORCE
	+@$(CONTENT_STAMP) $@ scripts/abstract_lef.tcl

$(STAMP_DIR)/pin_table.sha256: FORCE
	+@$(CONTENT_STAMP) $@ scripts/pin_table.tcl

# Layout and netlist
$(HANDOFF_DIR)/jilin_irx.gds: $(FINAL_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/jilin_irx.v: $(FINAL_NETLIST)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/jilin_irx_pins.txt: $(FINAL_DEF) $(STAMP_DIR)/pin_table.sha256
	tclsh scripts/pin_table.tcl $(FINAL_DEF) $@

# Abstract with the L outline
$(HANDOFF_DIR)/jilin_irx.lef: $(FINAL_ODB) $(FINAL_DEF) $(STAMP_DIR)/views.sha256 $(STAMP_DIR)/abstract.sha256
	mkdir -p $(HANDOFF_DIR)
	VIEW=lef $(VIEWS) $(PNR_TOOL) scripts/write_views.tcl
	tclsh scripts/abstract_lef.tcl $(HANDOFF_DIR)/jilin_irx_tool.lef $(FINAL_DEF) $@

# Parasitics
$(HANDOFF_DIR)/jilin_irx.spef: $(FINAL_ODB) $(STAMP_DIR)/views.sha256
	mkdir -p $(HANDOFF_DIR)
	VIEW=spef $(VIEWS) $(PNR_TOOL) scripts/write_views.tcl

# Constraints as read on the final layout, with the reference pins of the built tree
$(HANDOFF_DIR)/jilin_irx_%.sdc: $(HANDOFF_DIR)/jilin_irx.spef $(STAMP_DIR)/constraints.sha256 $(STAMP_DIR)/views.sha256
	VIEW=sdc MODE=$* $(VIEWS) $(PNR_TOOL) scripts/write_views.tcl

# Timing models, one corner a session
# They are written from a copy of the constraints without set_driving_cell, since the
# clock port's driver would otherwise be counted into every arc.
$(HANDOFF_DIR)/jilin_irx_views.sdc: $(STAMP_DIR)/constraints.sha256
	mkdir -p $(HANDOFF_DIR)
	sed '/^[[:space:]]*set_driving_cell/d' $(SDC) > $@
	if grep -q set_driving_cell $@; then echo "set_driving_cell is left in $@"; exit 1; fi

$(HANDOFF_DIR)/jilin_irx_ss.lib $(HANDOFF_DIR)/jilin_irx_ff.lib: $(HANDOFF_DIR)/jilin_irx_%.lib: \
  $(HANDOFF_DIR)/jilin_irx.spef $(HANDOFF_DIR)/jilin_irx_views.sdc $(STAMP_DIR)/views.sha256
	VIEW=$* $(VIEWS) $(PNR_TOOL) scripts/write_views.tcl 2>&1 | tee $(HANDOFF_DIR)/$*.log

# One view at a time
handoff-gds: $(HANDOFF_DIR)/jilin_irx.gds
handoff-lef: $(HANDOFF_DIR)/jilin_irx.lef
handoff-lib: $(HANDOFF_DIR)/jilin_irx_ss.lib $(HANDOFF_DIR)/jilin_irx_ff.lib
handoff-netlist: $(HANDOFF_DIR)/jilin_irx.v
handoff-spef: $(HANDOFF_DIR)/jilin_irx.spef
handoff-sdc: $(HANDOFF_DIR)/jilin_irx_func.sdc $(HANDOFF_DIR)/jilin_irx_shift.sdc
handoff-pins: $(HANDOFF_DIR)/jilin_irx_pins.txt

handoff-clean:
	rm -rf $(HANDOFF_DIR)

.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc \
  handoff-pins handoff-clean
