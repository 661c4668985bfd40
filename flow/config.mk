# ============================================================================
# config.mk : tsu flow settings for ORFS and the own stages
# ============================================================================

FLOW_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM        = sky130hd
export DESIGN_NAME     = tsu
export DESIGN_NICKNAME = tsu

UNITS = tsu_sync tsu_sync_set tsu_clk_gate tsu_clk_mux tsu_clkctl tsu_ring_ram \
        tsu_hdr_ram tsu_fe tsu_timebase tsu_netcap tsu_merge tsu_coinc \
        tsu_readout tsu_ahb tsu_regs

# Stand-in units are taken from STUB_DIR only when it is set on the
# command line, so a missing unit stops the real flow.
STUB_DIR ?=
unit_file = $(if $(wildcard $(FLOW_ROOT)/rtl/$(1).sv),$(FLOW_ROOT)/rtl/$(1).sv,$(if $(STUB_DIR),$(STUB_DIR)/$(1).sv,$(FLOW_ROOT)/rtl/$(1).sv))

export VERILOG_FILES = $(FLOW_ROOT)/rtl/tsu_pkg.sv \
                       $(foreach unit,$(UNITS),$(call unit_file,$(unit))) \
                       $(FLOW_ROOT)/rtl/tsu.sv

export SDC_FILE = $(FLOW_ROOT)/flow/constraints/tsu_flow.sdc

# ----------------------------------------------------------------------------
# Libraries and macros
# ----------------------------------------------------------------------------
SC_LIB_DIR    = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR      = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_VIEWS   = $(FLOW_BUILD)/macros

# The SRAM Liberty and LEF are read from run-time copies (see make_views.py)
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(MACRO_VIEWS)/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(MACRO_VIEWS)/$(m)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0

# ABC's delay script on Yosys's own adders, without Yosys's first ABC pass.
# The kit's full-adder map gave ripple chains of fa_1, about 0.5 ns a bit at
# the slow corner. With the first ABC pass the netlist had 11% fewer cells,
# but its long paths were 3 to 4 ns slower before placement.
export ABC_AREA               = 1
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12000
export SYNTH_MEMORY_MAX_BITS  = 16384

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# columns: the plan's two ring columns beside a west front-end strip;
# rows: a row of four rings along each of the north and south edges
export FLOORPLAN        = columns
# rows only: front ends in the strips outside their rings (strip) or in
# slices of the band along their rings (band)
export FE_SIDE          = strip
export CORE_UTIL_TARGET = 0.48
export CORE_ASPECT      = 1.5
# The outline is fixed at RTL freeze: the core width that 48% gave the
# frozen netlist (1,879.78 x 2,810.72 um die). Set it empty to derive the
# width from CORE_UTIL_TARGET, as trials of other outlines do.
export CORE_WIDTH      ?= 1859.78
export CORE_MARGIN      = 10
export MACRO_HALO       = 20
export MACRO_SPACING    = 60
export NORTH_STRIP      = 80
export ROW_CHANNEL      = 80
export SOUTH_STRIP      = 80
export COLUMN_CHANNEL   = 80
export EAST_STRIP       = 40
export HEADER_EAST      = 640
export WEST_STRIP_MIN   = 120
# Soft blockages only at the mouths of the row channels, as the plan has it.
# Blocking the whole row channels and strips (CHANNEL_BLOCKAGE 1) left the
# route's overflow where it was and the placed slack lower (run r15).
export MOUTH_LENGTH     = 40
export CHANNEL_BLOCKAGE = 0

# Orientation by channel 0 to 7, then by header slot
export RING_ORIENT   = MX MX MX MX R0 R0 R0 R0
export HEADER_ORIENT = R0 R0

# ----------------------------------------------------------------------------
# Pins and routing layers
# ----------------------------------------------------------------------------
export PINS_WEST  = smp_data* smp_valid core_clk
export PINS_EAST  = ro_* link_*
export PINS_NORTH = nt_* net_clk net_rst_n trim_word* ahb_* fab_clk fab_rst_n
export PINS_SOUTH = core_rst_n scan_clk test_mode scan_en scan_in* scan_out*

export PIN_LAYER_HOR     = met3
export PIN_LAYER_VER     = met2
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export CLOCK_LAYER_MIN   = met3

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
# Routability-driven, then timing-driven after the buffer trees of the
# giant nets (global_place.tcl). In r15 this placed at -1.567 ns and routed
# with 162,125 overflow, against -8.173 ns and 246,373 with neither mode.
export PLACE_DENSITY      = 0.55
# Every unit in a region of its own (regions.tcl)
export PLACE_REGIONS      = 0
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_OVERFLOW = 30
# The placer's own repair_design buffers are kept below this overflow. At 1
# (always) they were 18,188 cells and 122,675 um2 on r18's placement. At 0
# the repair after placement added more area and lost 0.9 ns (run r20).
export GPL_KEEP_RESIZE    = 1
export FANOUT_TREE_LIMIT  = 200
export HOLD_SLACK_MARGIN  = 0.05
export SETUP_SLACK_MARGIN = 0.0
# Setup repair on every failing endpoint, up to 60 passes: on the placement
# of r15's trial tD, 20 passes took the WNS from -1.567 to -0.647 ns, where
# 10% of the endpoints and 3 passes had stopped, and 40 more to -0.286 ns.
export REPAIR_TNS_PERCENT   = 100
export REPAIR_TIMING_PASSES = 60
export TAP_DISTANCE       = 14

# Sites and rows a cell may move in legalization. The placer leaves the band
# near its density limit, where the default window of 500 sites and 100 rows
# found no room for some wide scan flops.
export DPL_MAX_DISPLACEMENT = 2000 400

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 60

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export GRT_LAYER_ADJUST = 0.45 0.35 0.10 0.10
export GRT_ITERATIONS   = 10

# Repairs on the global route's parasitics (route_repair.tcl): design
# (slew and capacitance), setup and hold. They follow the antenna round,
# since its diodes and the nets that it routes again slow some nets. On
# r31's routed database repair_design with 10% margins took 57 s, left 23
# of 4,120 slew misses and raised the WNS from -3.027 to -2.736 ns. With a
# 40% slew margin it changed some 7,000 cells, and the incremental route
# sent some of their nets on detours of over 0.5 pF (record r32, sections
# 2 and 3). Setup is left out: in r32's first pass, on the worst fifth of
# the failing endpoints, it took 9 minutes to move the worst slack from
# -2.555 to -2.465 ns.
export GRT_REPAIR            = design hold
export GRT_SLEW_MARGIN       = 10
export GRT_CAP_MARGIN        = 10
export GRT_SETUP_TNS_PERCENT = 20
export GRT_SETUP_PASSES      = 10

# Antenna repair (antenna.tcl): a ratio margin in percent, and the most
# rounds of repair and detailed route after the first detailed route. With
# a margin of 30, r31 left 9 nets over the ratio on the global route and
# 283 on the detailed route. With a margin of 50, r32's first pass added
# 27,000 diodes in four iterations.
export ANTENNA_MARGIN        = 30
export DROUTE_ANTENNA_ROUNDS = 3

# ----------------------------------------------------------------------------
# Detailed route and finishing
# ----------------------------------------------------------------------------
export DROUTE_END_ITER      = 0
export ROUTE_CORES          = 14
export FILL_CELLS      = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# Threads of every OpenROAD stage. Results repeat only at the same count.
export NUM_CORES = 7
