# ============================================================================
# repair_timing.tcl : bounded setup repair
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/report.tcl
source $::env(FLOW_DIR)/scripts/dont_use.tcl

estimate_parasitics -placement

# Setup repair is capped in passes and in the share of failing endpoints it
# visits. Unbounded, it had not finished its first pass after an hour.
repair_timing -setup \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(REPAIR_TNS_PERCENT) \
  -max_passes $::env(REPAIR_TIMING_PASSES) \
  -verbose

legalize

estimate_parasitics -placement
report_stage 3_3_timing

write_db $::env(STAGE_OUT)
