# ============================================================================
# global_place.tcl : global placement
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/report.tcl

# Regions of the units, sized from their cell area (REPORTS/units.txt)
if {$::env(PLACE_REGIONS)} {
  regions_create $block $::env(MACRO_HALO)
}

# conb_1 beside some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Routability-driven mode inflates cells where its route estimate is full.
# It is off unless asked for (the help lists -disable_routability_driven,
# but this build's command refuses it).
set mode {}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend mode -routability_driven
}

global_placement \
  -density $::env(PLACE_DENSITY) \
  {*}$mode \
  -pad_left 1 \
  -pad_right 1

# Timing-driven mode runs repair_design inside the placer, which stalls on
# the reset and scan enable nets of thousands of loads. With GPL_TIMING_DRIVEN
# the first placement above gives those loads their places, the nets get
# their buffer trees by location, and a second placement from the start
# weights the nets of failing paths at the overflow points of
# GPL_TIMING_OVERFLOW.
if {$::env(GPL_TIMING_DRIVEN)} {
  source $::env(FLOW_DIR)/scripts/fanout_tree.tcl
  build_fanout_trees $block $::env(FANOUT_TREE_LIMIT)
  regions_adopt $block
  global_placement \
    -density $::env(PLACE_DENSITY) \
    {*}$mode \
    -timing_driven \
    -timing_driven_net_reweight_overflow $::env(GPL_TIMING_OVERFLOW) \
    -keep_resize_below_overflow $::env(GPL_KEEP_RESIZE) \
    -pad_left 1 \
    -pad_right 1
}

estimate_parasitics -placement
report_stage 3_1_gpl

write_db $::env(STAGE_OUT)
