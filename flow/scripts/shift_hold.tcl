# ============================================================================
# shift_hold.tcl : hold repair in the scan shift mode
# ============================================================================

# The sign-off SDCs can't be read twice in one session, so this stage loads
# the tree database with tsu_shift.sdc alone. Under scan_clk the register
# tree of core_clk lands about 5 ns after the network and fabric trees, so
# every capture from those domains into the core misses hold unless it is
# repaired here. The functional mode never sees these paths as one clock.
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(FLOW_DIR)/constraints/tsu_shift.sdc
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/report.tcl
source $::env(FLOW_DIR)/scripts/dont_use.tcl

estimate_parasitics -placement

# ============================================================================
# Test clock balance
# ============================================================================
# Under scan_clk the network and fabric trees landed 3.9 ns ahead of the
# core registers' mean in r22, three times the port skew allowed in shift.
# Delay cells on the test clock inputs of their muxes move them towards the
# core registers' mean. The functional clocks do not pass through them.
#
# The target window lies 0.3 to 0.9 ns ahead of that mean, inside the
# 1.2 ns that the port skew allows. In r23 the branches were moved to the
# mean itself, and the AHB inputs, whose minimum input delay in shift counts
# from the mean, then missed hold at their registers. This stage put two
# dlygate4sd3_1 on the AHB address, and the functional read path lost
# 2.6 ns at ss. With the lead, an input reaches those registers after their
# clock edge. Paths from these domains into core registers need that much
# more hold in shift, which the repair below gives them; in func those
# paths cross clock domains.
set scan_lead 0.6
source $::env(FLOW_DIR)/scripts/clock_balance.tcl
set target [expr {[mean_arrival [clock_sinks [get_pins {u_clkctl.g_domain\[0\].u_clk_mux.u_mux/A1}]]] - $scan_lead}]
foreach domain {1 2} {
  delay_branch [get_pins "u_clkctl.g_domain\\\[$domain\\\].u_clk_mux.u_mux/A1"] $target \
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.3
}
legalize

report_stage 4_2_shift_before_repair

repair_timing -hold \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent 20

legalize
check_placement -verbose

estimate_parasitics -placement
report_stage 4_2_shift

write_db $::env(STAGE_OUT)
