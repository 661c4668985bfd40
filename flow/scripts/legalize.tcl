# ============================================================================
# legalize.tcl : legal placement of the globally placed design
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

# conb_1 beside some cells breaks npc.2.
legalize
check_placement

write_db $::env(STAGE_OUT)
