# ============================================================================
# eco.mk : second stepping as an ECO on the routed base database
# ============================================================================
# Run from the repository root:  make -f flow/eco.mk eco

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR    := $(FLOW_ROOT)/flow
ECO_BUILD   ?= $(FLOW_ROOT)/build/eco
ECO_FLOW    := $(ECO_BUILD)/flow

# The ECO's synthesis and its SRAM views live in a flow folder of its own.
FLOW_BUILD  := $(ECO_FLOW)
FLOW_CONFIG ?= $(FLOW_DIR)/config.mk
include $(FLOW_CONFIG)

BASE_RESULTS ?= $(FLOW_ROOT)/build/flow/results
BASE_ODB     ?= $(BASE_RESULTS)/6_final.odb
BASE_CHAINS  ?= $(BASE_RESULTS)/3_5_scan.chains

ECO_SRC     := $(ECO_BUILD)/src
ECO_RESULTS := $(ECO_BUILD)/results
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_ODB     := $(ECO_RESULTS)/6_eco.odb

export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
export TECH_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF       := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export FLOW_ROOT FLOW_DIR
export RESULTS := $(ECO_RESULTS)
export LOGS    := $(ECO_LOGS)
export REPORTS := $(ECO_REPORTS)

OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit

.PHONY: eco eco_src eco_synth eco_patch eco_count eco_count_bad eco_bench eco_bench_base eco_scan eco_signoff eco_handoff eco_views FORCE

# Synthesis decides for itself whether it is out of date, so the layout
# steps run in a second pass that sees its netlist as a plain file.
ECO_MAKE := $(MAKE) --no-print-directory -f $(FLOW_DIR)/eco.mk

eco:
	$(ECO_MAKE) eco_synth
	$(ECO_MAKE) $(ECO_RESULTS)/6_eco.gds eco_count

# ============================================================================
# Patched sources
# ============================================================================
# The tracked RTL, model and bench stay as they are; the patches are
# applied to copies. The synthesis copy also keeps the masked equal results
# as nets, where the patch joins the base logic.
PATCHES      := $(FLOW_ROOT)/eco/tsu_merge.patch $(FLOW_ROOT)/eco/tsu_model.patch $(FLOW_ROOT)/eco/tsu_tb.patch
SYNTH_PATCH  := $(FLOW_ROOT)/eco/tsu_merge_keep.patch
TRACKED      := $(wildcard $(FLOW_ROOT)/rtl/*.sv) $(FLOW_ROOT)/model/tsu_model.sv $(FLOW_ROOT)/tb/tsu_tb.sv

eco_src: $(ECO_SRC)/patched.done $(ECO_SRC)/synth.done

$(ECO_SRC)/patched.done: $(PATCHES) $(TRACKED)
	rm -rf $(ECO_SRC)/patched && mkdir -p $(ECO_SRC)/patched
	cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/model $(FLOW_ROOT)/tb $(ECO_SRC)/patched/
	for patch in $(PATCHES); do \
	  patch -d $(ECO_SRC)/patched -p1 -F0 --no-backup-if-mismatch <$$patch || exit 1; \
	done
	touch $@

$(ECO_SRC)/synth.done: $(ECO_SRC)/patched.done $(SYNTH_PATCH)
	rm -rf $(ECO_SRC)/synth && mkdir -p $(ECO_SRC)/synth
	cp -r $(ECO_SRC)/patched/rtl $(ECO_SRC)/synth/
	patch -d $(ECO_SRC)/synth -p1 -F0 --no-backup-if-mismatch <$(SYNTH_PATCH)
	touch $@

# ============================================================================
# Bench
# ============================================================================
# The patched bench and model against the patched RTL, and against the
# base RTL, where every directed case must fail.
RTL_ORDER    := tsu_pkg tsu_sync tsu_sync_set tsu_clk_gate tsu_clk_mux tsu_clkctl tsu_ring_ram \
                tsu_hdr_ram tsu_fe tsu_timebase tsu_netcap tsu_merge tsu_coinc tsu_readout \
                tsu_ahb tsu_regs tsu
BENCH_FILES   = $(foreach m,$(SRAM_MASTERS),$(ECO_SRC)/patched/model/sram/$(m).v) \
                $(ECO_SRC)/patched/model/tsu_model.sv $(ECO_SRC)/patched/tb/tsu_tb.sv
ROTATION      := pair three eight reset disable wrap
BENCH_RUNS    := workload latency resets coinc timebase readout chanen regs
BENCH_TIMEOUT ?= 600
# With C++ at -O0 the bench builds in about 90 s on three threads, and each
# run still takes seconds.
VERILATOR     := verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module tsu_tb \
                 -j $(NUM_CORES) --output-split 4000 -MAKEFLAGS OPT_FAST=-O0 -I$(FLOW_ROOT)/tests/cases

$(ECO_BUILD)/bench/%/Vtsu_tb: $(ECO_SRC)/patched.done $(FLOW_ROOT)/tests/cases/eco_rotation.svh $(FLOW_ROOT)/tb/kit_cells.sv
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(VERILATOR) --Mdir $(dir $@)obj -o ../Vtsu_tb \
	  $(foreach m,$(RTL_ORDER),$(if $(filter patched,$*),$(ECO_SRC)/patched/rtl,$(FLOW_ROOT)/rtl)/$(m).sv) \
	  $(BENCH_FILES) $(FLOW_ROOT)/tb/kit_cells.sv >$(dir $@)build.log 2>&1 || { tail -20 $(dir $@)build.log; exit 1; }

# A run passes when it prints BENCH PASS and no BENCH FAIL.
define bench_run
cd $(FLOW_ROOT) && timeout $(BENCH_TIMEOUT) $(ECO_BUILD)/bench/$(1)/Vtsu_tb $(2) +stepping=2 >$(3) 2>&1; \
  grep -qx "BENCH PASS" $(3) && ! grep -q "BENCH FAIL" $(3)
endef

eco_bench: $(ECO_BUILD)/bench/patched/Vtsu_tb
	status=0; \
	for name in $(ROTATION); do \
	  log=$(ECO_BUILD)/bench/patched/rotation_$$name.log; \
	  if $(call bench_run,patched,+test=rotation +case=$$name,$$log); then echo "PASS rotation $$name"; \
	  else echo "FAIL rotation $$name"; tail -3 $$log; status=1; fi; \
	done; \
	for name in $(BENCH_RUNS) "random +seed=1" "random +seed=2" "random +seed=3" "random +seed=4"; do \
	  log=$(ECO_BUILD)/bench/patched/$${name// /_}.log; \
	  if $(call bench_run,patched,+test=$$name,$$log); then echo "PASS $$name"; \
	  else echo "FAIL $$name"; tail -3 $$log; status=1; fi; \
	done; \
	exit $$status

eco_bench_base: $(ECO_BUILD)/bench/base/Vtsu_tb
	status=0; \
	for name in $(ROTATION); do \
	  log=$(ECO_BUILD)/bench/base/rotation_$$name.log; \
	  if $(call bench_run,base,+test=rotation +case=$$name,$$log); then \
	    echo "FAIL rotation $$name passed on the base RTL"; status=1; \
	  elif grep -qE 'ERROR|MISMATCH' $$log; then \
	    echo "refused rotation $$name: $$(grep -m1 -E 'ERROR|MISMATCH' $$log)"; \
	  else echo "FAIL rotation $$name did not run on the base RTL"; tail -3 $$log; status=1; fi; \
	done; \
	exit $$status

# ============================================================================
# Synthesis of the patched RTL, with the flow's own settings
# ============================================================================
ECO_VERILOG = $(foreach m,$(RTL_ORDER),$(ECO_SRC)/synth/rtl/$(m).sv)

eco_synth: $(ECO_SRC)/synth.done
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk synth \
	  FLOW_BUILD=$(ECO_FLOW) VERILOG_FILES="$(ECO_VERILOG)"

# ============================================================================
# Functional patch
# ============================================================================
# The base is read once into a table; the patch is the edit list that
# eco.tcl applies.
PATCH_LIBERTY = $(firstword $(SLOW_LIB_FILES)) $(ADDITIONAL_LIBS)

$(ECO_RESULTS)/base.tsv: $(BASE_ODB) $(FLOW_DIR)/scripts/eco_dump.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	ECO_DUMP_IN=$(BASE_ODB) ECO_DUMP_OUT=$@ $(OPENROAD) $(FLOW_DIR)/scripts/eco_dump.tcl 2>&1 | tee $(ECO_LOGS)/eco_dump.log

eco_patch: $(ECO_RESULTS)/edits.tsv

$(ECO_RESULTS)/edits.tsv: $(ECO_RESULTS)/base.tsv $(ECO_FLOW)/results/1_synth.v $(FLOW_DIR)/scripts/eco_patch.py
	python3 $(FLOW_DIR)/scripts/eco_patch.py --base $< --new $(ECO_FLOW)/results/1_synth.v \
	  --liberty $(PATCH_LIBERTY) --edits $@.tmp 2>&1 | tee $(ECO_LOGS)/eco_patch.log
	mv $@.tmp $@

# ============================================================================
# Place, route and finish
# ============================================================================
$(ECO_ODB): $(ECO_RESULTS)/edits.tsv $(BASE_ODB) $(BASE_CHAINS) $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/antenna.tcl
	mkdir -p $(ECO_REPORTS)
	STAGE_IN=$(BASE_ODB) STAGE_OUT=$@ ECO_EDITS=$< ECO_CHAINS_IN=$(BASE_CHAINS) ECO_COUNT_LIMIT=$(ECO_COUNT_LIMIT) \
	  $(OPENROAD) $(FLOW_DIR)/scripts/eco.tcl 2>&1 | tee $(ECO_LOGS)/6_eco.log

KLAYOUT_TECH := $(ECO_BUILD)/klayout/klayout.lyt

$(KLAYOUT_TECH): $(ECO_ODB)
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/$(PLATFORM).lyt \
	  --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(ECO_RESULTS)

$(ECO_RESULTS)/6_eco.gds: $(ECO_ODB) $(KLAYOUT_TECH)
	klayout -zz \
	  -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(ECO_RESULTS)/6_eco.def \
	  -rd in_files="$(wildcard $(PLATFORM_DIR)/gds/*.gds) $(ADDITIONAL_GDS)" \
	  -rd config_file= \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(KLAYOUT_TECH) \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_LOGS)/6_eco_gds.log

# ============================================================================
# Checks of the ECO
# ============================================================================
ECO_COUNT_LIMIT ?= 300

eco_count: $(ECO_ODB)
	mkdir -p $(ECO_REPORTS)
	python3 $(FLOW_ROOT)/scripts/eco_count.py --limit $(ECO_COUNT_LIMIT) \
	  $(ECO_RESULTS)/base.def $(ECO_RESULTS)/6_eco.def | tee $(ECO_REPORTS)/eco_count.txt

eco_count_bad:
	if python3 $(FLOW_ROOT)/scripts/eco_count.py $(FLOW_ROOT)/tests/cases/eco_count_bad.def \
	  $(FLOW_ROOT)/tests/cases/eco_count_bad.def; then echo "eco_count passed a bad DEF"; exit 1; fi

eco_scan: $(ECO_ODB)
	$(FLOW_ROOT)/scripts/scan_shift.sh --netlist $(ECO_RESULTS)/6_eco.v $(ECO_ODB) $(ECO_BUILD)/scan_shift

# ============================================================================
# Hand-off views of the second stepping
# ============================================================================
# The same views as the base's (flow.mk), written by the same script from
# the ECO database and its extraction: a timing model for each corner, each
# in a session of its own, and the abstract LEF with the slow one.
ECO_HANDOFF := $(ECO_BUILD)/handoff

$(ECO_HANDOFF)/tsu_%.lib: $(ECO_ODB) $(FLOW_DIR)/scripts/handoff.tcl $(FLOW_DIR)/constraints/tsu_func.sdc
	mkdir -p $(ECO_HANDOFF)
	STAGE_IN=$(ECO_ODB) HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_CORNER=$* HANDOFF_SDC=$(FLOW_DIR)/constraints/tsu_func.sdc \
	  $(OPENROAD) $(FLOW_DIR)/scripts/handoff.tcl 2>&1 | tee $(ECO_LOGS)/handoff_$*.log

eco_handoff:
	$(ECO_MAKE) eco_synth
	$(ECO_MAKE) eco_views

eco_views: $(ECO_HANDOFF)/tsu_slow.lib $(ECO_HANDOFF)/tsu_fast.lib $(ECO_RESULTS)/6_eco.gds
	test -s $(ECO_HANDOFF)/tsu.lef
	cp $(ECO_RESULTS)/6_eco.gds $(ECO_HANDOFF)/tsu.gds
	cp $(ECO_RESULTS)/6_eco.v $(ECO_HANDOFF)/tsu.v
	cp $(ECO_RESULTS)/6_eco.spef $(ECO_HANDOFF)/tsu.spef
	cp $(FLOW_DIR)/constraints/tsu_func.sdc $(FLOW_DIR)/constraints/tsu_shift.sdc $(ECO_HANDOFF)/

# Sign-off of some groups or checks, each set in a folder of its own
SIGNOFF_ONLY ?= logic
comma        := ,

eco_signoff: $(ECO_RESULTS)/6_eco.gds
	cd $(FLOW_ROOT) && signoff run signoff/tsu_eco.toml -D eco=$(ECO_BUILD) -D start=$(BASE_ODB) \
	  --only $(SIGNOFF_ONLY) --out $(ECO_BUILD)/signoff_$(subst $(comma),_,$(SIGNOFF_ONLY))
