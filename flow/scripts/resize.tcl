# ============================================================================
# resize.tcl : fanout trees, port buffers and electrical repair
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/report.tcl
source $::env(FLOW_DIR)/scripts/dont_use.tcl
source $::env(FLOW_DIR)/scripts/fanout_tree.tcl

build_fanout_trees $block $::env(FANOUT_TREE_LIMIT)
estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -slew_margin 20 -cap_margin 20 -verbose

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)

estimate_parasitics -placement
report_stage 3_2_resize

write_db $::env(STAGE_OUT)
