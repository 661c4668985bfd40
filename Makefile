# ============================================================================
# Makefile : build, test and sign-off of Spetses-TSU
# ============================================================================

SIGNOFF ?= signoff
JOBS    ?= 8
FLOW    := $(MAKE) --no-print-directory -f flow/flow.mk

export TMPDIR := /tmp

PLACED_ODB := $(abspath build/flow/results/3_1_gpl.odb)

.PHONY: all test function views synth floorplan place grt scan cts route final gds handoff early floorcheck signoff signoff_eco sources reset scan_bad antenna_gds clean \
        eco eco_bench eco_bench_base eco_count eco_count_bad eco_scan eco_signoff eco_handoff

all: handoff eco_handoff

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
test:
	scripts/ci.sh

function:
	$(SIGNOFF) run signoff/tsu.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------
views synth floorplan place grt cts route final gds handoff:
	$(FLOW) $@

early: synth
	$(FLOW) $(PLACED_ODB)
	$(SIGNOFF) run signoff/tsu.toml -j $(JOBS) --early $(PLACED_ODB) --out build/signoff/early

floorcheck:
	$(FLOW) check CHECK_DB=$(PLACED_ODB)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The sign-off command runs whole and the own checks run after it, every
# one of them even when an earlier one fails.
FINAL_NETLIST := build/flow/results/6_final.v

# Both revisions: the base, and beside its sign-off the second stepping as
# an ECO on the base's routed database. The ECO's sign-off runs only when
# its stage has made a database. RECORD=--record renews runs/signoff.csv.
ECO_MAKE := $(MAKE) --no-print-directory -f flow/eco.mk
RECORD   ?=

signoff: gds
	mkdir -p build/signoff build/antenna_gds
	status=0; \
	$(MAKE) --no-print-directory signoff_eco >build/signoff/eco.log 2>&1 & eco=$$!; \
	$(ANTENNA_GDS) build/flow/results/6_final.gds tsu build/antenna_gds/tsu $(ANTENNA_MINUTES) \
	  >build/antenna_gds/tsu.log 2>&1 & antenna=$$!; \
	$(SIGNOFF) run signoff/tsu.toml -j $(JOBS) $(RECORD) --out build/signoff/tsu || status=1; \
	scripts/reset_sim.sh $(FINAL_NETLIST) build/signoff/reset_sim || status=1; \
	scripts/scan_shift.sh --netlist $(FINAL_NETLIST) $(SCAN_ODB) build/signoff/scan_shift || status=1; \
	wait $$antenna || status=1; \
	cat build/antenna_gds/tsu.log; \
	wait $$eco || status=1; \
	cat build/signoff/eco.log; \
	exit $$status

signoff_eco:
	mkdir -p build/antenna_gds
	if $(ECO_MAKE) eco; then \
	  status=0; \
	  $(ANTENNA_GDS) build/eco/results/6_eco.gds tsu build/antenna_gds/tsu_eco $(ANTENNA_MINUTES) \
	    >build/antenna_gds/tsu_eco.log 2>&1 & antenna=$$!; \
	  $(SIGNOFF) run signoff/tsu_eco.toml -j $(JOBS) $(RECORD) --out build/signoff/tsu_eco || status=1; \
	  $(ECO_MAKE) eco_scan || status=1; \
	  wait $$antenna || status=1; \
	  cat build/antenna_gds/tsu_eco.log; \
	  exit $$status; \
	else echo "the ECO stage failed, so the second stepping is not signed off"; exit 1; fi

# Scan shift of the stitched database, and of a netlist with one chain cut
SCAN_ODB := build/flow/results/3_5_scan.odb

scan:
	$(FLOW) scan
	scripts/scan_shift.sh $(SCAN_ODB) build/scan_shift

scan_bad: scan
	sed -f tests/cases/bad_scan.sed build/scan_shift/tsu_scan.v >build/scan_shift/bad_scan.v
	if scripts/scan_shift.sh --netlist build/scan_shift/bad_scan.v $(SCAN_ODB) build/scan_shift/bad \
	  >build/scan_shift/bad.log; then echo "scan_shift passed a cut chain"; exit 1; fi
	cat build/scan_shift/bad.log
	grep -q "FAIL chain [0-7]:" build/scan_shift/bad.log

# Feed points of the IR check at the ends of the met5 straps. The output is
# committed, so run this again whenever the outline or the grid changes.
GRID_ODB := $(abspath build/flow/results/2_6_pdn.odb)

sources:
	$(FLOW) $(GRID_ODB)
	STAGE_IN=$(GRID_ODB) SOURCES_OUT=signoff/tsu_power.toml \
	  openroad -no_init -exit flow/scripts/power_sources.tcl

reset:
	scripts/reset_sim.sh $(FINAL_NETLIST) build/signoff/reset_sim

# ----------------------------------------------------------------------------
# Antenna ratios on the GDS
# ----------------------------------------------------------------------------
# Magic measures both revisions' GDS, so the metal and gates inside the
# SRAMs count, which check_antennas sees only through the LEF. make signoff
# runs it on each revision beside that revision's sign-off; this target runs
# it alone on both, side by side. Each run takes hours on one core.
ANTENNA_GDS     := scripts/antenna_gds.sh
ANTENNA_MINUTES ?= 480

antenna_gds:
	mkdir -p build/antenna_gds
	status=0; \
	$(ANTENNA_GDS) build/flow/results/6_final.gds tsu build/antenna_gds/tsu $(ANTENNA_MINUTES) \
	  >build/antenna_gds/tsu.log 2>&1 & base=$$!; \
	$(ANTENNA_GDS) build/eco/results/6_eco.gds tsu build/antenna_gds/tsu_eco $(ANTENNA_MINUTES) || status=1; \
	wait $$base || status=1; \
	cat build/antenna_gds/tsu.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Second stepping
# ----------------------------------------------------------------------------
# The patches in eco/ are applied to copies; the ECO starts from the routed
# base database (flow/eco.mk).
eco eco_bench eco_bench_base eco_count eco_count_bad eco_scan eco_signoff eco_handoff:
	$(MAKE) --no-print-directory -f flow/eco.mk $@

clean:
	rm -rf build/flow build/signoff
