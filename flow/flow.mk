# ============================================================================
# flow.mk : tsu physical flow, synthesis through the hand-off views
# ============================================================================
# Run from the repository root:  make -f flow/flow.mk place

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR   := $(FLOW_ROOT)/flow
FLOW_CONFIG ?= $(FLOW_DIR)/config.mk
include $(FLOW_CONFIG)

export FLOW_ROOT FLOW_BUILD FLOW_DIR
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
export TECH_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF       := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

RESULTS := $(FLOW_BUILD)/results
LOGS    := $(FLOW_BUILD)/logs
REPORTS := $(FLOW_BUILD)/reports
STAMPS  := $(FLOW_BUILD)/stamps
export RESULTS LOGS REPORTS

STAMP    := $(FLOW_DIR)/scripts/stamp.sh
OPENROAD     := openroad -no_init -threads $(NUM_CORES) -exit
OPENROAD_GUI := QT_QPA_PLATFORM=offscreen openroad -no_init -gui -threads $(NUM_CORES) -exit
SDC      := $(wildcard $(FLOW_DIR)/constraints/*.sdc)
COMMON   := $(FLOW_CONFIG) $(FLOW_DIR)/scripts/load.tcl $(FLOW_DIR)/scripts/report.tcl \
            $(FLOW_DIR)/scripts/regions.tcl $(FLOW_DIR)/scripts/areas.tcl $(SDC)

# ============================================================================
# Targets
# ============================================================================
.PHONY: all views synth floorplan gpl_grt place grt scan cts route final gds handoff picture cuts ci check paths run congestion usage merge_loop crossing_margin gate_check clean FORCE
all: handoff

views:     $(FLOW_BUILD)/macros/views.done
synth:     $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_6_pdn.odb
gpl_grt:   $(RESULTS)/3_1_grt.odb
place:     $(RESULTS)/3_4_dpl.odb
grt:       $(RESULTS)/4_grt.odb
scan:      $(RESULTS)/3_5_scan.odb
cts:       $(RESULTS)/4_2_shift.odb
route:     $(RESULTS)/5_2_route.odb
final:     $(RESULTS)/6_final.odb
gds:       $(RESULTS)/6_final.gds

clean:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(STAMPS) $(FLOW_BUILD)/orfs $(FLOW_BUILD)/macros

# ============================================================================
# SRAM views
# ============================================================================
$(STAMPS)/views.hash: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/scripts/make_views.py \
	  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib $(SRAM_DIR)/lef/$(m).lef)

$(FLOW_BUILD)/macros/views.done: $(STAMPS)/views.hash
	python3 $(FLOW_DIR)/scripts/make_views.py $(SRAM_DIR) $(FLOW_BUILD)/macros $(SRAM_MASTERS)
	touch $@

# ============================================================================
# Synthesis (ORFS)
# ============================================================================
ORFS_WORK    := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_MAKE    := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) \
                FLOW_BUILD=$(FLOW_BUILD) STUB_DIR=$(STUB_DIR)

SYNTH_SETTINGS = $(SYNTH_HDL_FRONTEND) $(SYNTH_HIERARCHICAL) $(ABC_AREA) $(ADDER_MAP_FILE) \
                 $(SYNTH_ARGS) $(ABC_CLOCK_PERIOD_IN_PS) $(SYNTH_MEMORY_MAX_BITS) $(STUB_DIR)

$(STAMPS)/synth.hash: $(VERILOG_FILES) $(FLOW_BUILD)/macros/views.done FORCE
	@$(STAMP) $@ $(VERILOG_FILES) $(ADDITIONAL_LIBS) -- $(SYNTH_SETTINGS)

$(RESULTS)/1_synth.v: $(STAMPS)/synth.hash $(FLOW_BUILD)/macros/views.done
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(LOGS)/1_synth.log >/dev/null
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	STAGE_IN=$@ $(OPENROAD) $(FLOW_DIR)/scripts/report_cells.tcl 2>&1 | tee $(LOGS)/1_cells.log

# ============================================================================
# Own OpenROAD stages
# ============================================================================
# $(1) stage, $(2) input, $(3) script, $(4) launcher, $(5) further scripts
define stage
$(STAMPS)/$(1).hash: $(2) FORCE
	@$(STAMP) $$@ $(2) $(FLOW_DIR)/scripts/$(3).tcl $(COMMON) $(5)

$(RESULTS)/$(1).odb: $(STAMPS)/$(1).hash
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	STAGE_IN=$(2) STAGE_OUT=$$@ $$(or $(4),$(OPENROAD)) $(FLOW_DIR)/scripts/$(3).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

$(eval $(call stage,2_1_floorplan,$(RESULTS)/1_synth.v,floorplan,,$(FLOW_DIR)/scripts/scan_area.tcl))
$(eval $(call stage,2_2_macros,$(RESULTS)/2_1_floorplan.odb,macro_place))
$(eval $(call stage,2_3_pins,$(RESULTS)/2_2_macros.odb,pin_place))
$(eval $(call stage,2_4_tapcell,$(RESULTS)/2_3_pins.odb,tapcell))
$(eval $(call stage,2_5_scan,$(RESULTS)/2_4_tapcell.odb,scan_replace))
$(eval $(call stage,2_6_pdn,$(RESULTS)/2_5_scan.odb,pdn))
$(eval $(call stage,3_1_gpl,$(RESULTS)/2_6_pdn.odb,global_place,,$(FLOW_DIR)/scripts/fanout_tree.tcl))
$(eval $(call stage,3_2_resize,$(RESULTS)/3_1_gpl.odb,resize,,$(FLOW_DIR)/scripts/fanout_tree.tcl $(FLOW_DIR)/scripts/reset_tree.tcl $(FLOW_DIR)/scripts/dont_use.tcl))
$(eval $(call stage,3_3_timing,$(RESULTS)/3_2_resize.odb,repair_timing,,$(FLOW_DIR)/scripts/dont_use.tcl))
$(eval $(call stage,3_4_dpl,$(RESULTS)/3_3_timing.odb,detail_place,,$(FLOW_DIR)/scripts/dont_use.tcl))
$(eval $(call stage,3_1_grt,$(RESULTS)/3_1_gpl.odb,global_route,$(OPENROAD_GUI),$(FLOW_DIR)/scripts/fanout_tree.tcl))
$(eval $(call stage,4_grt,$(RESULTS)/3_4_dpl.odb,global_route,$(OPENROAD_GUI),$(FLOW_DIR)/scripts/fanout_tree.tcl))
$(eval $(call stage,3_5_scan,$(RESULTS)/3_4_dpl.odb,scan_stitch,,$(FLOW_DIR)/scripts/dont_use.tcl))
$(eval $(call stage,4_1_cts,$(RESULTS)/3_5_scan.odb,cts,,$(FLOW_DIR)/scripts/dont_use.tcl $(FLOW_DIR)/scripts/clock_balance.tcl))
$(eval $(call stage,4_2_shift,$(RESULTS)/4_1_cts.odb,shift_hold,,$(FLOW_DIR)/scripts/dont_use.tcl $(FLOW_DIR)/scripts/clock_balance.tcl))
$(eval $(call stage,5_0_grt,$(RESULTS)/4_2_shift.odb,route_global,,$(FLOW_DIR)/scripts/dont_use.tcl))
$(eval $(call stage,5_1_ant,$(RESULTS)/5_0_grt.odb,route_antenna,,$(FLOW_DIR)/scripts/dont_use.tcl $(FLOW_DIR)/scripts/routed.tcl $(FLOW_DIR)/scripts/antenna.tcl))
$(eval $(call stage,5_1_grt,$(RESULTS)/5_1_ant.odb,route_repair,,$(FLOW_DIR)/scripts/dont_use.tcl $(FLOW_DIR)/scripts/routed.tcl))
# Detailed routing may take more threads than the other stages; its result
# does not depend on their number.
ROUTE_CORES ?= $(NUM_CORES)
OPENROAD_ROUTE := NUM_CORES=$(ROUTE_CORES) openroad -no_init -threads $(ROUTE_CORES) -exit
$(eval $(call stage,5_2_route,$(RESULTS)/5_1_grt.odb,route_detail,$(OPENROAD_ROUTE),$(FLOW_DIR)/scripts/antenna.tcl))
$(eval $(call stage,6_final,$(RESULTS)/5_2_route.odb,final))

# ============================================================================
# GDS
# ============================================================================
# KLayout reads the LEFs relative to the DEF's folder, so the technology
# file is generated with the results folder as its reference.
KLAYOUT_TECH := $(FLOW_BUILD)/klayout/klayout.lyt

$(KLAYOUT_TECH): $(RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/$(PLATFORM).lyt \
	  --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(RESULTS)

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(KLAYOUT_TECH)
	klayout -zz \
	  -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(RESULTS)/6_final.def \
	  -rd in_files="$(wildcard $(PLATFORM_DIR)/gds/*.gds) $(ADDITIONAL_GDS)" \
	  -rd config_file= \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(KLAYOUT_TECH) \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

# ============================================================================
# Hand-off views
# ============================================================================
# A timing model for each corner, each in a session of its own, and the
# abstract LEF with the slow one
HANDOFF := $(FLOW_BUILD)/handoff

$(HANDOFF)/tsu_%.lib: $(RESULTS)/6_final.odb $(FLOW_DIR)/scripts/handoff.tcl $(FLOW_DIR)/constraints/tsu_func.sdc
	mkdir -p $(HANDOFF)
	STAGE_IN=$< HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$* HANDOFF_SDC=$(FLOW_DIR)/constraints/tsu_func.sdc \
	  $(OPENROAD) $(FLOW_DIR)/scripts/handoff.tcl 2>&1 | tee $(LOGS)/handoff_$*.log

handoff: $(HANDOFF)/tsu_slow.lib $(HANDOFF)/tsu_fast.lib $(RESULTS)/6_final.gds
	test -s $(HANDOFF)/tsu.lef
	cp $(RESULTS)/6_final.gds $(HANDOFF)/tsu.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/tsu.v
	cp $(RESULTS)/6_final.spef $(HANDOFF)/tsu.spef
	cp $(FLOW_DIR)/constraints/tsu_func.sdc $(FLOW_DIR)/constraints/tsu_shift.sdc $(HANDOFF)/

# Picture of the routed block, 900 pixels wide
picture: $(RESULTS)/6_final.odb
	STAGE_IN=$< PICTURE=$(REPORTS)/6_final_layout.png $(OPENROAD_GUI) $(FLOW_DIR)/scripts/layout_picture.tcl

# Signal nets and vertical tracks across each macro row, and the nets
# across each macro row by the units of their driver and loads
CUTS_DB ?= $(RESULTS)/4_1_cts.odb

cuts: $(CUTS_DB)
	mkdir -p $(REPORTS) $(LOGS)
	STAGE_IN=$(CUTS_DB) CUTS_OUT=$(REPORTS)/cuts.txt \
	  openroad -no_init -exit $(FLOW_DIR)/scripts/cut_count.tcl 2>&1 | tee $(LOGS)/cuts.log
	STAGE_IN=$(CUTS_DB) CUTS_OUT=$(REPORTS)/cut_units.txt \
	  openroad -no_init -exit $(FLOW_DIR)/scripts/cut_units.tcl 2>&1 | tee $(LOGS)/cut_units.log

# ============================================================================
# Checks
# ============================================================================
CHECK_DB     ?= $(RESULTS)/3_4_dpl.odb
CHECK_CONFIG ?= $(FLOW_CONFIG)

check: $(RESULTS)/3_4_dpl.odb
	CHECK_DB=$(CHECK_DB) CHECK_CONFIG=$(CHECK_CONFIG) CHECK_NETLIST_DB=$(RESULTS)/2_5_scan.odb \
	  openroad -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Synthesis through global placement, then the landing gate in every
# constraint set. A name that matches nothing shows as a warning on reading.
CI_SDC ?= $(SDC)

ci: $(RESULTS)/3_1_gpl.odb
	for sdc in $(CI_SDC); do \
	  log=$(LOGS)/ci_$$(basename $$sdc .sdc).log; \
	  STAGE_IN=$< SDC_FILE=$$sdc $(OPENROAD) $(FLOW_DIR)/scripts/ci_check.tcl 2>&1 | tee $$log || exit 1; \
	  if grep -E 'WARNING STA-[0-9]+.*(not found|matches nothing|no match)' $$log; then \
	    echo "ci: $$sdc names objects that do not exist"; exit 1; \
	  fi; \
	done

# Worst setup paths at the slow corner in the functional mode, grouped by
# unit and cause, on a repaired database.
PATHS_DB   ?= $(RESULTS)/3_4_dpl.odb
PATH_COUNT ?= 1000

paths: $(PATHS_DB)
	STAGE_IN=$(PATHS_DB) SDC_FILE=$(FLOW_DIR)/constraints/tsu_func.sdc PATH_COUNT=$(PATH_COUNT) \
	  $(OPENROAD) $(FLOW_DIR)/scripts/report_paths.tcl 2>&1 | tee $(LOGS)/paths_$(notdir $(basename $(PATHS_DB))).log

# Setup slack of the merge unit's select loop (finding R8)
MERGE_DB ?= $(RESULTS)/6_final.odb

merge_loop: $(MERGE_DB)
	mkdir -p $(REPORTS)
	STAGE_IN=$(MERGE_DB) SDC_FILE=$(FLOW_DIR)/constraints/tsu_func.sdc \
	  $(OPENROAD) $(FLOW_DIR)/scripts/merge_loop.tcl 2>&1 | tee $(REPORTS)/merge_loop_$(notdir $(basename $(MERGE_DB))).txt

# Margin of held data at each toggle crossing, beyond its 12.0 ns bound
CROSS_DB ?= $(RESULTS)/6_final.odb

crossing_margin: $(CROSS_DB)
	mkdir -p $(REPORTS)
	set -o pipefail; STAGE_IN=$(CROSS_DB) SDC_FILE=$(FLOW_DIR)/constraints/tsu_func.sdc \
	  $(OPENROAD) $(FLOW_DIR)/scripts/crossing_margin.tcl 2>&1 | tee $(REPORTS)/crossing_margin_$(notdir $(basename $(CROSS_DB))).txt

# Setup slack of each clock gate's enable at ss in func, with the given
# parasitics (sign-off's ss extraction by default)
GATE_DB   ?= $(RESULTS)/6_final.odb
GATE_SPEF ?= $(FLOW_ROOT)/build/signoff/tsu/parasitics/ss_100C_1v60.spef

gate_check: $(GATE_DB)
	mkdir -p $(REPORTS)
	set -o pipefail; STAGE_IN=$(GATE_DB) GATE_SPEF=$(GATE_SPEF) SDC_FILE=$(FLOW_DIR)/constraints/tsu_func.sdc \
	  $(OPENROAD) $(FLOW_DIR)/scripts/gate_check.tcl 2>&1 | tee $(REPORTS)/gate_check_$(notdir $(basename $(GATE_DB))).txt

# One script on one database, for a look between stages:
#   make -f flow/flow.mk run SCRIPT=flow/scripts/report_cells.tcl STAGE_IN=...
run:
	STAGE_IN=$(STAGE_IN) $(OPENROAD) $(SCRIPT)

# Global route of one database with the usage table by layer and area:
#   make -f flow/flow.mk congestion CONG_DB=... CONG_NAME=...
CONG_DB   ?= $(RESULTS)/3_4_dpl.odb
CONG_NAME ?= $(notdir $(basename $(CONG_DB)))_map

congestion: $(CONG_DB)
	mkdir -p $(REPORTS) $(LOGS)
	STAGE_IN=$(CONG_DB) CONG_NAME=$(CONG_NAME) $(OPENROAD_GUI) $(FLOW_DIR)/scripts/congestion_map.tcl 2>&1 \
	  | tee $(LOGS)/congestion_$(CONG_NAME).log
	python3 $(FLOW_DIR)/scripts/region_usage.py $(REPORTS)/$(CONG_NAME)_areas.txt $(REPORTS) $(CONG_NAME) \
	  --out $(REPORTS)/$(CONG_NAME)_usage.txt
	python3 $(FLOW_DIR)/scripts/usage_map.py $(REPORTS)/$(CONG_NAME)_gcells.csv $(REPORTS)/$(CONG_NAME)_usage.png

# The same table from a database that holds a global route, without routing
# it again:  make -f flow/flow.mk usage USAGE_DB=... USAGE_NAME=...
USAGE_DB   ?= $(RESULTS)/4_grt.odb
USAGE_NAME ?= $(notdir $(basename $(USAGE_DB)))

usage: $(USAGE_DB)
	mkdir -p $(REPORTS) $(LOGS)
	STAGE_IN=$(USAGE_DB) USAGE_NAME=$(USAGE_NAME) $(OPENROAD) $(FLOW_DIR)/scripts/usage_table.tcl 2>&1 \
	  | tee $(LOGS)/usage_$(USAGE_NAME).log
