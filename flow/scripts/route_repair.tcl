# ============================================================================
# route_repair.tcl : repair on the routed wires after the antenna round
# ============================================================================

# The stage's database, SDC and global route (routed.tcl)
source $::env(FLOW_DIR)/scripts/routed.tcl
set stage [file rootname [file tail $::env(STAGE_OUT)]]
open_routed

# ============================================================================
# Repairs
# ============================================================================
# The antenna round's diodes and the nets that it routed again slow some
# nets, so the repairs that GRT_REPAIR lists follow it, once. Nets that they
# route again and that break the antenna rule are left to the detailed
# route's rounds. With margins of 40% and 20% and a second repair_design,
# r32's fourth pass routed some repaired nets again through detours of
# over 0.5 pF, and its WNS on the global route fell from -2.746 to
# -12.773 ns; with 10% margins on r31's database the WNS rose from -3.027
# to -2.736 ns (record r32, sections 2 and 3).
set ::hold_route_cells [llength [get_cells -quiet hold_route_*]]
repair_on_routes $::env(GRT_REPAIR)
puts "antenna: [check_antennas] nets over the ratio after the repairs"
check_placement -verbose

estimate_parasitics -global_routing
report_stage $stage

write_db $::env(STAGE_OUT)
