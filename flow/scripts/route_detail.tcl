# ============================================================================
# route_detail.tcl : detailed route and antenna check
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set stage [file rootname [file tail $::env(STAGE_OUT)]]

if {![grt::have_routes]} {
  error "the input database has no global route"
}

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYER_MIN)-$::env(MAX_ROUTING_LAYER)

detailed_route \
  -output_drc $::env(REPORTS)/${stage}_drc.rpt \
  -output_maze $::env(LOGS)/${stage}_maze.log \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -verbose 1

# Antenna rounds where the router's own check still finds nets over the
# ratio (antenna.tcl), up to DROUTE_ANTENNA_ROUNDS, each followed by a
# detailed route. A round that changes nothing ends them. The tie cells'
# padding is set as in every placement stage, or a diode can land against
# a conb_1.
source $::env(FLOW_DIR)/scripts/antenna.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
for {set round 1} {$round <= $::env(DROUTE_ANTENNA_ROUNDS)} {incr round} {
  lassign [repair_antennas_held 3] before after added
  if {$before == 0 || ($added == 0 && $after == $before)} {
    break
  }
  detailed_route \
    -output_drc $::env(REPORTS)/${stage}_drc.rpt \
    -output_maze $::env(LOGS)/${stage}_maze.log \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -verbose 1
}
check_antennas -report_file $::env(REPORTS)/${stage}_antennas.rpt

write_db $::env(STAGE_OUT)
