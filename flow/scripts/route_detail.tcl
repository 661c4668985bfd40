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

# One more round where the router's own check still finds antennas
# (antenna.tcl). A trial pass may set DROUTE_ANTENNA_ROUND to 0. The tie
# cells' padding is set as in every placement stage, or a diode can land
# against a conb_1.
source $::env(FLOW_DIR)/scripts/antenna.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {(![info exists ::env(DROUTE_ANTENNA_ROUND)] || $::env(DROUTE_ANTENNA_ROUND))
    && [repair_antennas_held 3] > 0} {
  detailed_route \
    -output_drc $::env(REPORTS)/${stage}_drc.rpt \
    -output_maze $::env(LOGS)/${stage}_maze.log \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -verbose 1
}
check_antennas -report_file $::env(REPORTS)/${stage}_antennas.rpt

write_db $::env(STAGE_OUT)
