# ============================================================================
# detail_place.tcl : legal placement and final pre-route reports
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/report.tcl

source $::env(FLOW_DIR)/scripts/dont_use.tcl

legalize

# Legalization moves cells by up to a few hundred um in the crowded rows,
# which left 487 slew faults behind in r14 (up to 4.4 ns on one path), so
# the electrical repair runs once more on the legal placement.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
legalize
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_3_dpl

write_db $::env(STAGE_OUT)
