# ============================================================================
# detail_place.tcl : legal placement and final pre-route reports
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/report.tcl

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_3_dpl

write_db $::env(STAGE_OUT)
