# ============================================================================
# tsu_func.sdc : functional mode constraints
# ============================================================================

# tsu_flow.sdc sets tsu_scan_free to leave scan_en and test_mode free for
# placement and repair. Sign-off reads this file alone, with both held at 0.
if {![info exists ::tsu_scan_free]} {
  set ::tsu_scan_free 0
}

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk -period 12.0 [get_ports core_clk]
create_clock -name net_clk  -period 16.0 [get_ports net_clk]
create_clock -name fab_clk  -period 20.0 [get_ports fab_clk]

set_clock_uncertainty -setup 0.36 [get_clocks core_clk]
set_clock_uncertainty -setup 0.48 [get_clocks net_clk]
set_clock_uncertainty -setup 0.60 [get_clocks fab_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk net_clk fab_clk}]

if {$::tsu_scan_free} {
  create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
  set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
  set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

  # With test_mode free the clock muxes in u_clkctl pass scan_clk and the
  # functional clocks together, but only one of them at a time.
  set_clock_groups -logically_exclusive \
    -group [get_clocks {core_clk net_clk fab_clk}] \
    -group [get_clocks scan_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan paths from one clock tree to another pass a lockup latch, which the
# stitching adds. scan_en is low whenever the functional clocks run, so
# these paths carry no data in this mode. They cross clock domains, so
# they are bounded by the shortest period for setup and left free for
# hold, which two trees of different periods cannot meet (-0.866 ns at ss
# in r17). The shift mode times them on scan_clk. Before stitching this
# matches nothing.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
  set functional [get_clocks {core_clk net_clk fab_clk}]
  set_max_delay 12.0 -ignore_clock_latency -from $functional -through $lockup_outputs
  set_false_path -hold -from $functional -through $lockup_outputs
}

# ============================================================================
# Mode
# ============================================================================
if {!$::tsu_scan_free} {
  # Functional operation holds both test inputs low.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so they carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# ============================================================================
# Port drive and load
# ============================================================================
# Drive and load come before the first at_mean_arrival, which times the
# design.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]

# The flow leaves the clock ports undriven. A driver on the 11,000 loads of
# core_clk makes every repair step recompute that net's delay.
if {!$::tsu_scan_free} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {core_clk net_clk fab_clk}]
}
set_load 0.020 [get_ports {ro_data[*] ro_valid ro_last link_out_data[*] link_out_valid}]
set_load 0.010 [get_ports {trim_word[*] ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[*]}]

# ============================================================================
# core_clk interfaces
# ============================================================================
set core [at_mean_arrival core_clk]

# sample bus
set sample_in [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core -max 4.8 $sample_in
set_input_delay {*}$core -min 0.0 $sample_in

# readout stream and links
set stream_in  [get_ports {ro_ready link_in_data[*] link_in_valid}]
set stream_out [get_ports {ro_data[*] ro_valid ro_last link_out_data[*] link_out_valid}]
set_input_delay  {*}$core -max 6.0 $stream_in
set_input_delay  {*}$core -min 0.0 $stream_in
set_output_delay {*}$core -max 6.0 $stream_out
set_output_delay {*}$core -min 0.0 $stream_out

# trim word
set_output_delay {*}$core -max 5.4 [get_ports {trim_word[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {trim_word[*]}]

# ============================================================================
# net_clk interfaces
# ============================================================================
set net [at_mean_arrival net_clk]

# network time
set time_in [get_ports {nt_sec[*] nt_cyc[*] nt_valid}]
set_input_delay {*}$net -max 8.0 $time_in
set_input_delay {*}$net -min 0.0 $time_in

# ============================================================================
# fab_clk interfaces
# ============================================================================
set fab [at_mean_arrival fab_clk]

# AHB-Lite slave
set ahb_in  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fab -max 11.0 $ahb_in
set_input_delay  {*}$fab -min 0.0  $ahb_in
set_output_delay {*}$fab -max 10.0 $ahb_out
set_output_delay {*}$fab -min 0.0  $ahb_out

# ============================================================================
# Asynchronous inputs
# ============================================================================
set resets [get_ports {core_rst_n net_rst_n fab_rst_n}]

# The resets are asserted asynchronously and released through tsu_sync, so
# only their spread to the reset pins is bounded.
set_max_delay 12.0 -ignore_clock_latency -from $resets
# The resets are asserted asynchronously and released through tsu_sync, so
# only their spread to the reset pins is bounded.
set_false_path -hold -from $resets

# ============================================================================
# Test ports
# ============================================================================
if {$::tsu_scan_free} {
  set scan [at_mean_arrival scan_clk]
  set shift_in [get_ports {scan_en scan_in[*]}]
  set_input_delay  {*}$scan -max 8.0 $shift_in
  set_input_delay  {*}$scan -min 0.0 $shift_in
  set_output_delay {*}$scan -max 8.0 [get_ports {scan_out[*]}]
  set_output_delay {*}$scan -min 0.0 [get_ports {scan_out[*]}]

  # test_mode is static in every mode and only selects clocks and resets.
  set_max_delay 12.0 -ignore_clock_latency -from [get_ports test_mode]
  # test_mode is static in every mode and only selects clocks and resets.
  set_false_path -hold -from [get_ports test_mode]
} elseif {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]]} {
  # Once the chains are stitched, their ports carry nothing in functional
  # operation. The chain ends are bounded so that none is unconstrained.
  set_max_delay 12.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  # The chain input carries nothing in functional operation.
  set_false_path -hold -from [get_ports {scan_in[*]}]
  # The chain output carries nothing in functional operation.
  set_max_delay 12.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  # The chain output carries nothing in functional operation.
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# ============================================================================
# Clock domain crossings
# ============================================================================
# Network snapshot. The snapshot is held for at least four net_clk cycles
# (64 ns), and u_timebase copies it in the cycle after its toggle has passed
# the synchronizer, at most two core cycles and this bound after the toggle.
set snapshot [get_pins {u_netcap.snap_sec*/CLK u_netcap.snap_cyc*/CLK u_netcap.snap_tgl*/CLK}]
set_max_delay 12.0 -ignore_clock_latency -from $snapshot -to [get_cells u_timebase.*]
# Network snapshot, no hold relation between net_clk and core_clk.
set_false_path -hold -from $snapshot -to [get_cells u_timebase.*]

# AHB request. Address and write flag are taken a fabric cycle before the
# toggle, and the write data with it; all three are held until the
# acknowledge returns. u_regs copies address and write flag when the toggle
# leaves its synchronizer and reads the write data a cycle later, so beyond
# this bound address and write flag have a fabric cycle, and the write data
# a core cycle, less the clock skew.
set request [get_pins {u_ahb.req_addr*/CLK u_ahb.req_write*/CLK u_ahb.req_wdata*/CLK u_ahb.req_tgl*/CLK}]
set_max_delay 12.0 -ignore_clock_latency -from $request -to [get_cells u_regs.*]
# AHB request, no hold relation between fab_clk and core_clk.
set_false_path -hold -from $request -to [get_cells u_regs.*]

# AHB acknowledge. The read data is held from the acknowledge toggle until
# the next request.
set acknowledge [get_pins {u_regs.ack_tgl*/CLK u_regs.ack_rdata*/CLK}]
set_max_delay 12.0 -ignore_clock_latency -from $acknowledge -to [get_cells u_ahb.*]
# AHB acknowledge, no hold relation between core_clk and fab_clk.
set_false_path -hold -from $acknowledge -to [get_cells u_ahb.*]

# Reset views. Each domain's internal reset reaches the others through a
# tsu_sync in u_clkctl.
set reset_view [get_pins {u_clkctl.u_*_ok_*.u_stage1/D}]
set_max_delay 12.0 -ignore_clock_latency -to $reset_view
# Reset views, no hold relation between the domains.
set_false_path -hold -to $reset_view

# TB_CTRL.K is quasi-static and crosses into u_netcap through a synchronizer
# for each bit.
set interval [get_pins {u_netcap.g_k*.u_sync.u_stage1/D}]
set_max_delay 12.0 -ignore_clock_latency -to $interval
# TB_CTRL.K, no hold relation between core_clk and net_clk.
set_false_path -hold -to $interval

# ============================================================================
# Transition limit
# ============================================================================
# The run-time SRAM Liberty drops the kit's 0.04 ns limit on address and
# mask pins, which no cell meets. Those pins are held to this limit instead.
set_max_transition 1.0 [current_design]
