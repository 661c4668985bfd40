# ============================================================================
# write_netlist.tcl : gate-level netlist of a stitched database
# ============================================================================

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
