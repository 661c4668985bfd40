# ============================================================================
# route_antenna.tcl : hold cells and antenna repair on the global route
# ============================================================================

# The stage's database, SDC and global route (routed.tcl)
source $::env(FLOW_DIR)/scripts/routed.tcl
set stage [file rootname [file tail $::env(STAGE_OUT)]]
open_routed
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
