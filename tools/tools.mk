# Tool commands, included by the Makefile

THREADS ?= 8
CPUS ?= 7-14
PIN = taskset -c $(CPUS)

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS = $(foreach flavour,R L,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)VT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(flavour)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(flavour)VT_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram7_256x256.lib

# Synthesis: gatesyn SCRIPT OUT_DIR RTL_FILES..
SYNTH_TOOL = THREADS=$(THREADS) $(PIN) gatesyn tools/synth.tcl
# The speed grade's, with SLVT; the constraints read CLK_PERIOD_PS from the environment
SYNTH_TOOL_1G25 = THREADS=$(THREADS) $(PIN) gatesyn tools/synth_1g25.tcl
SS_LIBS_1G25 = $(SS_LIBS) $(foreach kind,SEQ_SLVT_SS_nldm_220123.lib INVBUF_SLVT_SS_nldm_220122.lib.gz \
  SIMPLE_SLVT_SS_nldm_211120.lib.gz AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_$(kind))

# Layout: the flow's steps run on laypnr, which takes OpenROAD's Tcl
PNR_EXE = /usr/local/bin/laypnr
PNR_TOOL = $(PIN) $(PNR_EXE) -exit

# flow/clock_tree.tcl builds the trees ahead of the flow's clock tree step. laypnr's
# -keep_tree has that step keep them, and the builder's own options stand in a hook here
# (CLOCK_TREE_OPTIONS_FILE, which a release may name anew).
CLOCK_TREE_OPTIONS_FILE ?= tools/clock_tree_options.tcl
PNR_FLOW_SETTINGS = CTS_ARGS="-keep_tree -apply_ndr none" \
  CLOCK_TREE_OPTIONS=$(CURDIR)/$(CLOCK_TREE_OPTIONS_FILE)

# The hand-off's timing models are written with the timer's options in a hook here.
PNR_MODEL_OPTIONS = tools/timing_model_options.tcl

# Pictures and checks that read DEF use the open tool
VIEW_TOOL = openroad -no_init -exit

# Equivalence of a netlist and the RTL: $(call run-equivalence,DIR,NETLIST,STAGES,RTL_FILES,KEYS,REF_OPTIONS,LIBS)
# LIBS defaults to the release's SS_LIBS.
# eqcheck refuses paths through links and inputs beside its job, so it runs in the real
# folder with the inputs one level down.
define run-equivalence
rm -rf $(1) && mkdir -p $(1)/in
gatesyn ref --top jilin_irx $(addprefix --lib ,$(or $(7),$(SS_LIBS))) -o $(1)/in/ref.v \
  --findings $(1)/in/findings.txt $(6) $(4)
cp $(2) $(1)/in/jilin_irx.v
cp -r $(3) $(1)/in/stages
cp tools/eqcheck.yaml $(1)/job.yaml
$(if $(5),echo "$(5)" >> $(1)/job.yaml)
echo "liberty_files:" >> $(1)/job.yaml
for lib in $(or $(7),$(SS_LIBS)); do echo "  - '$$lib'" >> $(1)/job.yaml; done
cd $$(realpath $(1)) && $(PIN) eqcheck --config job.yaml
endef

# A placed netlist holds scan flops whose enable must be off to match the RTL. Its scan
# outputs come from the chains, so they are left out of both sides.
EQ_LAYOUT_KEYS = constants: {scan_en: 0}
EQ_LAYOUT_REF = --remove-port scan_out

# Flow logs: a constraint that names nothing, an exception left empty, or any finding of
# the constraint check stops the flow.
FLOW_LOG_FAULTS = \[WARNING STA-[0-9]+\] .*(not found|does nothing)|^Warning: There (is|are) [0-9]+
define check-flow-logs
! grep -HE '$(FLOW_LOG_FAULTS)' $(1)
endef
