# ============================================================================
# route_antenna.tcl : hold cells and antenna repair on the global route
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/report.tcl
source $::env(FLOW_DIR)/scripts/dont_use.tcl

set stage [file rootname [file tail $::env(STAGE_OUT)]]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

if {![grt::have_routes]} {
  error "the input database has no global route"
}
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_LAYER_MIN)-$::env(MAX_ROUTING_LAYER)
foreach layer {met1 met2 met3 met4} adjustment $::env(GRT_LAYER_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing

source $::env(FLOW_DIR)/scripts/routed.tcl
source $::env(FLOW_DIR)/scripts/antenna.tcl

# ============================================================================
# Hold cells, then antennas
# ============================================================================
# The repairs that GRT_REPAIR lists run in the next stage (route_repair.tcl),
# in a session of its own: in the session of the antenna round, the
# incremental route stopped with EST-0104 (inconsistent parasitics state)
# before repair_design (record r32, section 3).
set ::hold_route_cells 0
repair_on_routes {hold}
repair_antennas_held 5
check_placement -verbose

estimate_parasitics -global_routing
report_stage $stage

write_db $::env(STAGE_OUT)
