# Release 2.1, included by the Makefile after speed_grade.mk
# The speed grade's production layout: release 1.1's patched RTL with the area recovery
# patch, laid out by the speed grade's rules in a folder of its own, with spare cells and
# a leakage recovery stage ahead of the timing ECO. Each recovery-NAME target runs the
# speed grade's target g25-NAME with the settings below.

RECOVERY_DIR = build/recovery
RECOVERY_STAMP_DIR = $(RECOVERY_DIR)/stamps
RECOVERY_PATCHES = $(sort $(wildcard recovery/*.patch))

# Patched sources
# Release 1.1's patched copy (eco.mk), with the recovery patches on its RTL. The testbench
# is copied unchanged.
RECOVERY_SRC = $(RECOVERY_DIR)/src
RECOVERY_APPLIED = $(RECOVERY_SRC)/patches.txt

$(RECOVERY_STAMP_DIR)/source.sha256: FORCE
	+@test -n "$(RECOVERY_PATCHES)" || { echo "recovery: no patch in recovery/"; exit 1; }
	+@$(CONTENT_STAMP) $@ $(RECOVERY_PATCHES)

$(RECOVERY_APPLIED): $(ECO_APPLIED) $(RECOVERY_STAMP_DIR)/source.sha256
	rm -rf $(RECOVERY_SRC)
	mkdir -p $(RECOVERY_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(RECOVERY_SRC)/
	for patch in $(RECOVERY_PATCHES); do \
	  patch -s -p1 --forward --no-backup-if-mismatch -d $(RECOVERY_SRC) < $$patch; \
	  echo $$patch >> $@.new; \
	done
	mv $@.new $@

recovery-source: $(RECOVERY_APPLIED)

# Leakage recovery on the routed database, ahead of the timing ECO
$(G25_STAMP_DIR)/leakage.sha256: FORCE
	+@$(CONTENT_STAMP) $@ flow/leakage_recovery.tcl

$(G25_RESULTS)/5_5_leakage.odb: $(G25_RESULTS)/5_route.odb $(G25_STAMP_DIR)/leakage.sha256
	FLOW_RESULTS=$(G25_RESULTS) FLOW_REPORTS=$(G25_REPORTS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	  $(PNR_TOOL) flow/leakage_recovery.tcl 2>&1 | tee $(G25_LOGS)/5_5_leakage.log

# The speed grade's targets with release 2.1's settings
RECOVERY = $(MAKE) --no-print-directory G25_DIR=$(RECOVERY_DIR) G25_SOURCE=$(RECOVERY_SRC) \
  G25_SOURCE_APPLIED=$(RECOVERY_APPLIED) G25_DESIGN=recovery/jilin_irx_1g25_recovery.json \
  G25_CONFIG=flow/config_1g25_recovery.mk G25_CONFIG_INCLUDES=flow/config_1g25.mk \
  G25_PLACE_HOOKS="flow/global_place_recovery.tcl flow/spares.tcl" G25_ECO_START=5_5_leakage \
  G25_SIGNOFF=signoff/jilin_irx_1g25_recovery.toml G25_BENCH_OUT=build/signoff/ci_bench_recovery \
  G25_PICTURE=runs/layout_2_1.png G25_PICTURE_OPTIONS="--clusters spare_" G25_UTILIZATION_OPTIONS="SPARE_PREFIX=spare_" \
  G25_FLOORPLAN_OPTIONS="SPARE_PREFIX=spare_" G25_VT_SHARE_LIMIT=14.49 G25_LEAKAGE_LIMIT_MW=0.50 \
  G25_SIGNOFF_CHECKS="$(RECOVERY_CHECKS)" G25_UTILIZATION_START_OPTIONS="SPARE_AREA_UM2=$(RECOVERY_SPARE_AREA_UM2)"

# Planned spare area: 43 clusters of 22 cells and a tie (doc/specification.rst, Release 2.1)
RECOVERY_SPARE_AREA_UM2 = 93.4

# Own checks beside those of the speed grade: the sources' and netlist's reset, the spares
# and the floorplan on the placed design, and the leakage at SS
RECOVERY_CHECKS = g25-check-reset-rtl g25-check-reset-netlist g25-check-floorplan g25-check-leakage

recovery-check-leakage-bad:
	$(REFUSES) $(RECOVERY_DIR)/checks/leakage_bad/over.log 'standard-cell leakage at SS .* is over' \
	  tclsh scripts/check_leakage.tcl tests/cases/leakage_bad/leakage.txt SS 0.50
	$(REFUSES) $(RECOVERY_DIR)/checks/leakage_bad/no_ss.log 'no section for SS' \
	  tclsh scripts/check_leakage.tcl tests/cases/leakage_bad/no_ss.txt SS 0.50

# CI: the speed grade's checks with 2.1's settings, the reset on its sources and netlist, and
# the refusals of the spare and leakage checks
recovery-ci: recovery-check-leakage-bad
	+$(RECOVERY) g25-ci g25-check-reset-rtl g25-check-reset-netlist
	+$(MAKE) --no-print-directory recovery-check-floorplan-bad

recovery-%: FORCE
	+$(RECOVERY) g25-$*

.PHONY: recovery-source recovery-check-leakage-bad recovery-ci

# The floorplan check on a copy of the placed design with the spare cluster nearest the
# middle removed and a spare flop in the southeast moved to hclk, which it must refuse
RECOVERY_SPARES_BAD = $(RECOVERY_DIR)/checks/spares_bad

recovery-check-floorplan-bad:
	+$(RECOVERY) g25-placed-def
	mkdir -p $(RECOVERY_SPARES_BAD)
	STAGE_DEF=$(RECOVERY_DIR)/flow/jilin_irx_placed.def BAD_DEF=$(RECOVERY_SPARES_BAD)/jilin_irx.def \
	  SPARE_PREFIX=spare_ $(VIEW_TOOL) tests/cases/spares_bad/break_spares.tcl | grep '^break_spares'
	$(REFUSES) $(RECOVERY_SPARES_BAD)/check.log 'spare clusters missing between' \
	  env STAGE_DEF=$(RECOVERY_SPARES_BAD)/jilin_irx.def FLOW_CONFIG=flow/config.mk SPARE_PREFIX=spare_ \
	  $(VIEW_TOOL) scripts/check_floorplan.tcl
	for pattern in 'logic cells lie over 30 um from every spare cluster' 'has hclk flops .* from the AHB slave'; do \
	  grep -E "^FAIL .*$$pattern" $(RECOVERY_SPARES_BAD)/check.log \
	    || { echo "REFUSAL MISSING: the check did not say '$$pattern'"; exit 1; }; \
	done

.PHONY: recovery-check-floorplan-bad
