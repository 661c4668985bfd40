# ============================================================================
# route_global.tcl : global route, repair on routed wires, antennas
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/report.tcl
source $::env(FLOW_DIR)/scripts/dont_use.tcl

set stage [file rootname [file tail $::env(STAGE_OUT)]]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ============================================================================
# Route
# ============================================================================
route_globally $stage

estimate_parasitics -global_routing
report_stage ${stage}_before_repair

# ============================================================================
# Repair on routed wires
# ============================================================================
# GRT_REPAIR lists the repairs to run: design (slew, capacitance), setup and
# hold.
set repairs $::env(GRT_REPAIR)
if {[llength $repairs] > 0} {
  global_route -start_incremental

  if {"design" in $repairs} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  if {"setup" in $repairs} {
    repair_timing -setup \
      -setup_margin $::env(SETUP_SLACK_MARGIN) \
      -repair_tns $::env(REPAIR_TNS_PERCENT) \
      -max_passes $::env(REPAIR_TIMING_PASSES)
  }
  if {"hold" in $repairs} {
    repair_timing -hold \
      -hold_margin $::env(HOLD_SLACK_MARGIN) \
      -max_buffer_percent 20
  }

  legalize
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS)/${stage}_congestion_repaired.rpt
}

# ============================================================================
# Antennas
# ============================================================================
# A first pass that only has to reach the GDS may set GRT_ANTENNA to 0,
# because the reroute after thousands of diodes takes hours.
if {![info exists ::env(GRT_ANTENNA)] || $::env(GRT_ANTENNA)} {
  repair_antennas -iterations 5 -ratio_margin 30
}
check_placement -verbose

estimate_parasitics -global_routing
report_stage $stage

write_db $::env(STAGE_OUT)
