# Release 2.2, included by the Makefile after recovery.mk
# Release 2.1 with four design faults repaired: the RTL and testbench changes are a patch
# on release 2.1's patched copy, laid out anew by release 2.1's rules in a folder of its
# own. Each repair-NAME target runs the speed grade's target g25-NAME with release 2.1's
# settings and the ones below.

REPAIR_DIR = build/repair
REPAIR_STAMP_DIR = $(REPAIR_DIR)/stamps
REPAIR_PATCHES = $(sort $(wildcard repair/*.patch))

# Patched sources
# Release 2.1's copy (recovery.mk), with rtl/ and tb/ patched.
REPAIR_SRC = $(REPAIR_DIR)/src
REPAIR_APPLIED = $(REPAIR_SRC)/patches.txt

$(REPAIR_STAMP_DIR)/source.sha256: FORCE
	+@test -n "$(REPAIR_PATCHES)" || { echo "repair: no patch in repair/"; exit 1; }
	+@$(CONTENT_STAMP) $@ $(REPAIR_PATCHES)

$(REPAIR_APPLIED): $(RECOVERY_APPLIED) $(REPAIR_STAMP_DIR)/source.sha256
	rm -rf $(REPAIR_SRC)
	mkdir -p $(REPAIR_SRC)
	cp -r $(RECOVERY_SRC)/rtl $(RECOVERY_SRC)/tb $(REPAIR_SRC)/
	for patch in $(REPAIR_PATCHES); do \
	  patch -s -p1 --forward --no-backup-if-mismatch -d $(REPAIR_SRC) < $$patch; \
	  echo $$patch >> $@.new; \
	done
	mv $@.new $@

repair-source: $(REPAIR_APPLIED)

# Release 2.1's targets with release 2.2's sources, design file, sign-off configuration,
# picture and clock tree options (the tree built for skew and slew alone, not for the data
# paths: tools/clock_tree_options_repair.tcl)
REPAIR = $(RECOVERY) CLOCK_TREE_OPTIONS_FILE=tools/clock_tree_options_repair.tcl G25_DIR=$(REPAIR_DIR) G25_SOURCE=$(REPAIR_SRC) G25_SOURCE_APPLIED=$(REPAIR_APPLIED) \
  G25_DESIGN=repair/jilin_irx_1g25_repair.json G25_SIGNOFF=signoff/jilin_irx_1g25_repair.toml \
  G25_BENCH_OUT=build/signoff/ci_bench_repair G25_PICTURE=runs/layout_2_2.png

# CI: the speed grade's checks with release 2.2's settings and the reset on its sources and
# netlist
repair-ci:
	+$(REPAIR) g25-ci g25-check-reset-rtl g25-check-reset-netlist

repair-%: FORCE
	+$(REPAIR) g25-$*

.PHONY: repair-source repair-ci
