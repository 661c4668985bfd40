# ============================================================================
# route_global.tcl : global route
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
report_stage $stage

# The repairs on the routed wires run in a session of their own
# (route_repair.tcl): in the session that made the route, repair_design
# had not ended its first thousand nets after 4 minutes on r32's route,
# and from the database it repaired 36,000 in less than 2 (record r32).
write_db $::env(STAGE_OUT)
