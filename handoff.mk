# Hand-off views of the final database, included by the Makefile after speed_grade.mk
# They are built from the files of the last 'make eco-gds' and never start the flow.

HANDOFF_DIR ?= build/handoff
# The views are those of the current release, 1.1, the ECO's final database (eco.mk).
# The speed grade's targets at the end set these variables to its own files.
HANDOFF_ODB ?= $(ECO_FINAL_ODB)
HANDOFF_DEF ?= $(ECO_DEF)
HANDOFF_GDS ?= $(ECO_GDS)
HANDOFF_NETLIST ?= $(ECO_FINAL_NETLIST)
HANDOFF_SDC ?= $(SDC)
HANDOFF_SDC_STAMP ?= $(STAMP_DIR)/constraints.sha256
VIEWS = HANDOFF_DIR=$(HANDOFF_DIR) FINAL_ODB=$(HANDOFF_ODB) PROJECT_SDC=$(HANDOFF_SDC)

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/jilin_irx,.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc _pins.txt)

# The views are read back, and the abstract, the models and the netlist must have the
# same signal pins.
handoff: $(HANDOFF_VIEWS)
	HANDOFF_DIR=$(HANDOFF_DIR) $(VIEW_TOOL) scripts/check_views.tcl

# Script stamps
$(STAMP_DIR)/views.sha256: FORCE
	+@$(CONTENT_STAMP) $@ scripts/write_views.tcl

$(STAMP_DIR)/model_options.sha256: FORCE
	+@$(CONTENT_STAMP) $@ $(PNR_MODEL_OPTIONS)

$(STAMP_DIR)/abstract.sha256: FORCE
	+@$(CONTENT_STAMP) $@ scripts/abstract_lef.tcl

$(STAMP_DIR)/pin_table.sha256: FORCE
	+@$(CONTENT_STAMP) $@ scripts/pin_table.tcl

# Layout and netlist
$(HANDOFF_DIR)/jilin_irx.gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/jilin_irx.v: $(HANDOFF_NETLIST)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/jilin_irx_pins.txt: $(HANDOFF_DEF) $(STAMP_DIR)/pin_table.sha256
	tclsh scripts/pin_table.tcl $(HANDOFF_DEF) $@

# Abstract with the L outline
$(HANDOFF_DIR)/jilin_irx.lef: $(HANDOFF_ODB) $(HANDOFF_DEF) $(STAMP_DIR)/views.sha256 $(STAMP_DIR)/abstract.sha256
	mkdir -p $(HANDOFF_DIR)
	VIEW=lef $(VIEWS) $(PNR_TOOL) scripts/write_views.tcl
	tclsh scripts/abstract_lef.tcl $(HANDOFF_DIR)/jilin_irx_tool.lef $(HANDOFF_DEF) $@

# Parasitics
$(HANDOFF_DIR)/jilin_irx.spef: $(HANDOFF_ODB) $(STAMP_DIR)/views.sha256
	mkdir -p $(HANDOFF_DIR)
	VIEW=spef $(VIEWS) $(PNR_TOOL) scripts/write_views.tcl

# Constraints as read on the final layout, with the reference pins of the built tree
$(HANDOFF_DIR)/jilin_irx_%.sdc: $(HANDOFF_DIR)/jilin_irx.spef $(HANDOFF_SDC_STAMP) $(STAMP_DIR)/views.sha256
	VIEW=sdc MODE=$* $(VIEWS) $(PNR_TOOL) scripts/write_views.tcl

# Timing models, one corner a session
# They are written from a copy of the constraints without set_driving_cell, since a
# model writer may count the clock port's driver into every arc. The models' delay arcs
# are nominal and take the chip's derates, while their setup and hold arcs hold ours.
# The timer's options for the models stand in the file that PNR_MODEL_OPTIONS names:
# they time the inputs of a gate that carry one signal as sign-off does.
$(HANDOFF_DIR)/jilin_irx_views.sdc: $(HANDOFF_SDC_STAMP)
	mkdir -p $(HANDOFF_DIR)
	sed '/^[[:space:]]*set_driving_cell/d' $(HANDOFF_SDC) > $@
	if grep -q set_driving_cell $@; then echo "set_driving_cell is left in $@"; exit 1; fi

$(HANDOFF_DIR)/jilin_irx_ss.lib $(HANDOFF_DIR)/jilin_irx_ff.lib: $(HANDOFF_DIR)/jilin_irx_%.lib: \
  $(HANDOFF_DIR)/jilin_irx.spef $(HANDOFF_DIR)/jilin_irx_views.sdc $(STAMP_DIR)/views.sha256 \
  $(STAMP_DIR)/model_options.sha256
	VIEW=$* $(VIEWS) TIMING_MODEL_OPTIONS=$(CURDIR)/$(PNR_MODEL_OPTIONS) $(PNR_TOOL) scripts/write_views.tcl 2>&1 | tee $(HANDOFF_DIR)/$*.log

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

# Timing models against the block's own timing
# The block is timed on its final netlist and parasitics, and a test top with the model
# as its one cell, both with the same budgets, one corner a session. Each port group's
# setup and hold slack must agree within the tolerance.
MODEL_CHECK_DIR ?= build/checks/models
MODEL_TOP = tests/cases/timing_model_top
MODEL_TOP_SDC ?= $(MODEL_TOP)/jilin_irx_top.sdc
MODEL_TOLERANCE = 3
corner_name = $(if $(filter ss,$(1)),SS,FF)

$(MODEL_CHECK_DIR)/block_%.txt: $(HANDOFF_DIR)/jilin_irx.v $(HANDOFF_DIR)/jilin_irx.spef $(HANDOFF_SDC) $(HANDOFF_SDC_STAMP) \
  scripts/port_timing.tcl
	mkdir -p $(MODEL_CHECK_DIR)
	CORNER=$(call corner_name,$*) PORT_DESIGN=block PORT_TIMING=$@.new NETLIST=$(HANDOFF_DIR)/jilin_irx.v \
	  SPEF=$(HANDOFF_DIR)/jilin_irx.spef PROJECT_SDC=$(HANDOFF_SDC) $(VIEW_TOOL) scripts/port_timing.tcl \
	  > $(MODEL_CHECK_DIR)/block_$*.log 2>&1 || { tail -5 $(MODEL_CHECK_DIR)/block_$*.log; exit 1; }
	mv $@.new $@

# model_top: CORNER MODEL BLOCK_RESULTS OUT
define model_top
CORNER=$(1) PORT_DESIGN=top PORT_TIMING=$(4).new MODEL=$(2) ABSTRACT=$(HANDOFF_DIR)/jilin_irx.lef \
  TOP_NETLIST=$(MODEL_TOP)/jilin_irx_top.v TOP_SDC=$(MODEL_TOP_SDC) REFERENCE=$(3) \
  $(VIEW_TOOL) scripts/port_timing.tcl > $(4:.txt=.log) 2>&1 || { tail -5 $(4:.txt=.log); exit 1; }
mv $(4).new $(4)
endef

$(MODEL_CHECK_DIR)/top_%.txt: $(HANDOFF_DIR)/jilin_irx_%.lib $(HANDOFF_DIR)/jilin_irx.lef $(MODEL_CHECK_DIR)/block_%.txt \
  $(MODEL_TOP)/jilin_irx_top.v $(MODEL_TOP_SDC) $(HANDOFF_SDC_STAMP) scripts/port_timing.tcl
	$(call model_top,$(call corner_name,$*),$<,$(MODEL_CHECK_DIR)/block_$*.txt,$@)

check-timing-models: $(addprefix $(MODEL_CHECK_DIR)/,block_ss.txt top_ss.txt block_ff.txt top_ff.txt)
	tclsh scripts/compare_port_timing.tcl $(MODEL_TOLERANCE) \
	  SS $(MODEL_CHECK_DIR)/block_ss.txt $(MODEL_CHECK_DIR)/top_ss.txt $(HANDOFF_DIR)/jilin_irx_ss.lib \
	  FF $(MODEL_CHECK_DIR)/block_ff.txt $(MODEL_CHECK_DIR)/top_ff.txt $(HANDOFF_DIR)/jilin_irx_ff.lib \
	  | tee $(MODEL_CHECK_DIR)/compare.txt

# The same check on doctored models, which it must refuse: the SS model with the setup
# arcs of the sample inputs 10 ps short (refused for a difference of 10 ps, give or take
# the 3 ps by which the true model may differ), and the FF model handed over as the SS one
MODEL_BAD = tests/cases/timing_model_bad

check-timing-models-bad: $(MODEL_CHECK_DIR)/block_ss.txt $(HANDOFF_DIR)/jilin_irx_ss.lib $(HANDOFF_DIR)/jilin_irx_ff.lib
	mkdir -p $(MODEL_CHECK_DIR)/bad
	tclsh $(MODEL_BAD)/shift_setup.tcl $(HANDOFF_DIR)/jilin_irx_ss.lib $(MODEL_CHECK_DIR)/bad/jilin_irx_ss.lib 'afe_*' -10
	$(call model_top,SS,$(MODEL_CHECK_DIR)/bad/jilin_irx_ss.lib,$(MODEL_CHECK_DIR)/block_ss.txt,$(MODEL_CHECK_DIR)/bad/top_ss.txt)
	$(REFUSES) $(MODEL_CHECK_DIR)/bad/shifted.log 'samples in setup at SS: the model gives .* differs by ([7-9]|1[0-2])\.[0-9][0-9] ps' \
	  tclsh scripts/compare_port_timing.tcl $(MODEL_TOLERANCE) \
	  SS $(MODEL_CHECK_DIR)/block_ss.txt $(MODEL_CHECK_DIR)/bad/top_ss.txt $(MODEL_CHECK_DIR)/bad/jilin_irx_ss.lib
	$(call model_top,SS,$(HANDOFF_DIR)/jilin_irx_ff.lib,$(MODEL_CHECK_DIR)/block_ss.txt,$(MODEL_CHECK_DIR)/bad/top_ff_as_ss.txt)
	$(REFUSES) $(MODEL_CHECK_DIR)/bad/corner.log 'at SS: the model gives .* which differs by' \
	  tclsh scripts/compare_port_timing.tcl $(MODEL_TOLERANCE) \
	  SS $(MODEL_CHECK_DIR)/block_ss.txt $(MODEL_CHECK_DIR)/bad/top_ff_as_ss.txt $(HANDOFF_DIR)/jilin_irx_ff.lib
	$(REFUSES) $(MODEL_CHECK_DIR)/bad/missing.log 'cannot read' \
	  tclsh scripts/compare_port_timing.tcl $(MODEL_TOLERANCE) \
	  SS $(MODEL_CHECK_DIR)/block_ss.txt $(MODEL_CHECK_DIR)/bad/missing.txt $(HANDOFF_DIR)/jilin_irx_ss.lib

# Abstract against the final DEF and GDS, and the pin order against the integration notes
ABSTRACT_CHECK_DIR ?= build/checks/abstract
ABSTRACT_BAD = tests/cases/abstract_bad
PDK_ROOT ?= /opt/pdk
KIT_LAYERS = $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap

check-abstract: $(HANDOFF_DIR)/jilin_irx.lef $(HANDOFF_DIR)/jilin_irx.gds $(HANDOFF_DIR)/jilin_irx_pins.txt
	$(call check_abstract,$(HANDOFF_DIR)/jilin_irx.lef,$(HANDOFF_DIR)/jilin_irx_pins.txt)

# Doctored copies of the abstract and the pin order, which the check must refuse
check_abstract = python3 scripts/check_abstract.py $(1) $(HANDOFF_DEF) $(HANDOFF_DIR)/jilin_irx.gds $(2) $(KIT_LAYERS)

check-abstract-bad: $(HANDOFF_DIR)/jilin_irx.lef $(HANDOFF_DIR)/jilin_irx.gds $(HANDOFF_DIR)/jilin_irx_pins.txt
	mkdir -p $(ABSTRACT_CHECK_DIR)
	for fault in pin_moved m9_obstructed; do \
	  sed -f $(ABSTRACT_BAD)/$$fault.sed $(HANDOFF_DIR)/jilin_irx.lef > $(ABSTRACT_CHECK_DIR)/$$fault.lef; \
	  if cmp -s $(HANDOFF_DIR)/jilin_irx.lef $(ABSTRACT_CHECK_DIR)/$$fault.lef; then echo "$$fault.sed changed nothing"; exit 1; fi; \
	done
	sed -f $(ABSTRACT_BAD)/pins.sed $(HANDOFF_DIR)/jilin_irx_pins.txt > $(ABSTRACT_CHECK_DIR)/pins_swapped.txt
	$(REFUSES) $(ABSTRACT_CHECK_DIR)/pin_moved.log 'pin afe_data1\[4\] on M4 differs' \
	  $(call check_abstract,$(ABSTRACT_CHECK_DIR)/pin_moved.lef,$(HANDOFF_DIR)/jilin_irx_pins.txt)
	$(REFUSES) $(ABSTRACT_CHECK_DIR)/m9_obstructed.log 'M9 is obstructed' \
	  $(call check_abstract,$(ABSTRACT_CHECK_DIR)/m9_obstructed.lef,$(HANDOFF_DIR)/jilin_irx_pins.txt)
	$(REFUSES) $(ABSTRACT_CHECK_DIR)/pins_swapped.log 'pin bin_data\[3\] stands .* not' \
	  $(call check_abstract,$(HANDOFF_DIR)/jilin_irx.lef,$(ABSTRACT_CHECK_DIR)/pins_swapped.txt)
	$(REFUSES) $(ABSTRACT_CHECK_DIR)/missing.log 'cannot read' \
	  $(call check_abstract,$(HANDOFF_DIR)/jilin_irx.lef,$(ABSTRACT_CHECK_DIR)/missing.txt)

# Every check of the views, and their refusals
check-handoff: handoff check-abstract check-abstract-bad check-timing-models check-timing-models-bad

.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc \
  handoff-pins handoff-clean check-timing-models check-timing-models-bad check-abstract check-abstract-bad \
  check-handoff

# Speed grade 1G25
# The rules above, called again with the speed grade's final layout (speed_grade.mk) and
# its own constraints, test top and check folders. Its layout files are named by their
# full path, which no rule of the layout has as its target, so the views follow their
# dates but never start the flow.
G25_HANDOFF_DIR = $(G25_DIR)/handoff
G25_HANDOFF = $(MAKE) --no-print-directory HANDOFF_DIR=$(G25_HANDOFF_DIR) \
  HANDOFF_ODB=$(G25_RESULTS)/6_final.odb HANDOFF_DEF=$(abspath $(G25_FINAL_DEF)) \
  HANDOFF_GDS=$(abspath $(G25_FINAL_GDS)) HANDOFF_NETLIST=$(abspath $(G25_FINAL_NETLIST)) \
  HANDOFF_SDC=$(G25_SDC) HANDOFF_SDC_STAMP=$(G25_STAMP_DIR)/constraints.sha256 \
  MODEL_TOP_SDC=tests/cases/timing_model_top_1g25/jilin_irx_top.sdc \
  MODEL_CHECK_DIR=$(G25_CHECKS_DIR)/models ABSTRACT_CHECK_DIR=$(G25_CHECKS_DIR)/abstract

g25-handoff:
	+$(G25_HANDOFF) handoff

# The handed-over GDS is also held to the kit's layers, as the layout's own check does.
g25-check-handoff:
	+$(G25_HANDOFF) check-handoff
	python3 scripts/gds_kit_layers.py $(KIT_LAYERS) $(G25_HANDOFF_DIR)/jilin_irx.gds

.PHONY: g25-handoff g25-check-handoff
