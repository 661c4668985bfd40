# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/report.tcl

# conb_1 beside some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Timing-driven mode runs repair_design inside the placer, before the
# scan enable tree exists, and stalls on that net. It is off by default.
set mode {}
if {$::env(GPL_TIMING_DRIVEN)} {
  set mode [list -timing_driven]
}

# Routability-driven mode inflates cells where its route estimate is full.
# It is off unless asked for (the help lists -disable_routability_driven,
# but this build's command refuses it).
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend mode -routability_driven
}

global_placement \
  -density $::env(PLACE_DENSITY) \
  {*}$mode \
  -pad_left 1 \
  -pad_right 1

estimate_parasitics -placement
report_stage 3_1_gpl

write_db $::env(STAGE_OUT)
