# ============================================================================
# tsu_flow.sdc : placement and repair constraints, test inputs free
# ============================================================================

# Both modes are closed in one pass. Shift paths then get hold repair,
# and sign-off holds test_mode and scan_en by case analysis in each mode.
set ::tsu_scan_free 1
source [file join [file dirname [info script]] tsu_func.sdc]

# Repair splits every net above 24 loads before it estimates its wires.
# Without this bound repair_design spends most of its time in the wire
# estimates of wide nets.
set_max_fanout 24 [current_design]
