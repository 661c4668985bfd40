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
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYER_MIN)-$::env(MAX_ROUTING_LAYER)

foreach layer {met1 met2 met3 met4} adjustment $::env(GRT_LAYER_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route \
  -congestion_report_file $::env(REPORTS)/${stage}_congestion.rpt \
  -congestion_iterations $::env(GRT_ITERATIONS) \
  -allow_congestion \
  -verbose

estimate_parasitics -global_routing
report_stage ${stage}_before_repair

# ============================================================================
# Repair on routed wires
# ============================================================================
if {$::env(GRT_REPAIR)} {
  global_route -start_incremental

  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup \
    -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -repair_tns $::env(REPAIR_TNS_PERCENT) \
    -max_passes $::env(REPAIR_TIMING_PASSES)
  repair_timing -hold \
    -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent 20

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
