# ============================================================================
# legalize.tcl : legal placement of the globally placed design
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

# conb_1 beside some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
check_placement

write_db $::env(STAGE_OUT)
