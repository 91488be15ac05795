# Release 2.3, included by the Makefile after repair.mk
# Release 2.2 with the SCO slope taken from the whole preamble run and a smaller LMS step at
# reset: the RTL and testbench changes are a patch on release 2.2's patched copy, laid out
# anew by release 2.2's rules in a folder of its own. Each accuracy-NAME target runs the
# speed grade's target g25-NAME with release 2.2's settings and the ones below.

ACCURACY_DIR = build/accuracy
ACCURACY_STAMP_DIR = $(ACCURACY_DIR)/stamps
ACCURACY_PATCHES = $(sort $(wildcard accuracy/*.patch))

# Patched sources
# Release 2.2's copy (repair.mk), with rtl/ and tb/ patched.
ACCURACY_SRC = $(ACCURACY_DIR)/src
ACCURACY_APPLIED = $(ACCURACY_SRC)/patches.txt

$(ACCURACY_STAMP_DIR)/source.sha256: FORCE
	+@test -n "$(ACCURACY_PATCHES)" || { echo "accuracy: no patch in accuracy/"; exit 1; }
	+@$(CONTENT_STAMP) $@ $(ACCURACY_PATCHES)

$(ACCURACY_APPLIED): $(REPAIR_APPLIED) $(ACCURACY_STAMP_DIR)/source.sha256
	rm -rf $(ACCURACY_SRC)
	mkdir -p $(ACCURACY_SRC)
	cp -r $(REPAIR_SRC)/rtl $(REPAIR_SRC)/tb $(ACCURACY_SRC)/
	for patch in $(ACCURACY_PATCHES); do \
	  patch -s -p1 --forward --no-backup-if-mismatch -d $(ACCURACY_SRC) < $$patch; \
	  echo $$patch >> $@.new; \
	done
	mv $@.new $@

accuracy-source: $(ACCURACY_APPLIED)

# Release 2.2's targets with release 2.3's sources, design file, sign-off configuration and
# picture
ACCURACY = $(REPAIR) G25_DIR=$(ACCURACY_DIR) G25_SOURCE=$(ACCURACY_SRC) G25_SOURCE_APPLIED=$(ACCURACY_APPLIED) \
  G25_DESIGN=accuracy/jilin_irx_1g25_accuracy.json G25_SIGNOFF=signoff/jilin_irx_1g25_accuracy.toml \
  G25_BENCH_OUT=build/signoff/ci_bench_accuracy G25_PICTURE=runs/layout_2_3.png

# CI: the speed grade's checks with release 2.3's settings and the reset on its sources and
# netlist
accuracy-ci:
	+$(ACCURACY) g25-ci g25-check-reset-rtl g25-check-reset-netlist

accuracy-%: FORCE
	+$(ACCURACY) g25-$*

.PHONY: accuracy-source accuracy-ci
