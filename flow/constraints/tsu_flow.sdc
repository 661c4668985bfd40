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

# Scan paths from one clock tree to another pass a lockup latch, which the
# stitching adds. Under the functional clocks these paths never carry data,
# because scan_en is low whenever those clocks run, and their hold across
# two trees of different periods cannot be met (-2.03 ns before repair in
# r17). They are timed on scan_clk alone, as in the shift mode.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
  set_false_path -from [get_clocks {core_clk net_clk fab_clk}] -through $lockup_outputs
}
