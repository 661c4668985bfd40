// ============================================================================
// reset_tb.v : four-state reset testbench for the tsu netlist
// ============================================================================

`timescale 1ns / 1ps

module reset_tb;

  // --------------------------------------------------------------------------
  // Clocks and reset timing
  // --------------------------------------------------------------------------
  parameter real CORE_PERIOD = 12.0;
  parameter real NET_PERIOD  = 16.0;
  parameter real FAB_PERIOD  = 20.0;

  // The release is placed 3 ns or more from every clock edge to keep the
  // synchronizer from seeing its reset and clock change in one time step.
  parameter real RELEASE_TIME = 203.0;

  // internal reset edge and margin
  parameter integer RELEASE_EDGE = 10;
  parameter integer MARGIN       = 4;
  parameter integer FIRST_CHECK  = RELEASE_EDGE + MARGIN;

  integer check_cycles;

  reg core_clk = 1'b0;
  reg net_clk  = 1'b0;
  reg fab_clk  = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(NET_PERIOD / 2.0)  net_clk  = ~net_clk;
  always #(FAB_PERIOD / 2.0)  fab_clk  = ~fab_clk;

  // --------------------------------------------------------------------------
  // Idle inputs
  // --------------------------------------------------------------------------
  reg          core_rst_n    = 1'b0;
  reg          net_rst_n     = 1'b0;
  reg          fab_rst_n     = 1'b0;
  reg  [191:0] smp_data      = 192'd0;
  reg          smp_valid     = 1'b0;
  reg          ro_ready      = 1'b1;
  reg  [63:0]  link_in_data  = 64'd0;
  reg          link_in_valid = 1'b0;
  reg  [39:0]  nt_sec        = 40'd0;
  reg  [27:0]  nt_cyc        = 28'd0;
  reg          nt_valid      = 1'b0;
  reg          ahb_hsel      = 1'b0;
  reg  [11:0]  ahb_haddr     = 12'd0;
  reg  [1:0]   ahb_htrans    = 2'b00;
  reg          ahb_hwrite    = 1'b0;
  reg  [2:0]   ahb_hsize     = 3'b010;
  reg  [31:0]  ahb_hwdata    = 32'd0;
  reg          ahb_hready    = 1'b1;
  reg          scan_clk      = 1'b0;
  reg          test_mode     = 1'b0;
  reg          scan_en       = 1'b0;
  reg  [7:0]   scan_in       = 8'd0;

  wire [63:0]  ro_data;
  wire         ro_valid;
  wire         ro_last;
  wire [63:0]  link_out_data;
  wire         link_out_valid;
  wire [19:0]  trim_word;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [7:0]   scan_out;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  tsu dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .ro_data        (ro_data),
    .ro_valid       (ro_valid),
    .ro_last        (ro_last),
    .ro_ready       (ro_ready),
    .link_in_data   (link_in_data),
    .link_in_valid  (link_in_valid),
    .link_out_data  (link_out_data),
    .link_out_valid (link_out_valid),
    .net_clk        (net_clk),
    .net_rst_n      (net_rst_n),
    .nt_sec         (nt_sec),
    .nt_cyc         (nt_cyc),
    .nt_valid       (nt_valid),
    .trim_word      (trim_word),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Reset release and edge counts
  // --------------------------------------------------------------------------
  reg     released   = 1'b0;
  integer core_edges = 0;
  integer net_edges  = 0;
  integer fab_edges  = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", check_cycles))
      check_cycles = 200;
    #(RELEASE_TIME);
    core_rst_n = 1'b1;
    net_rst_n  = 1'b1;
    fab_rst_n  = 1'b1;
    released   = 1'b1;
  end

  always @(posedge core_clk) if (released) core_edges = core_edges + 1;
  always @(posedge net_clk)  if (released) net_edges  = net_edges + 1;
  always @(posedge fab_clk)  if (released) fab_edges  = fab_edges + 1;

  wire settled = core_edges >= FIRST_CHECK && net_edges >= FIRST_CHECK &&
                 fab_edges >= FIRST_CHECK;

  // --------------------------------------------------------------------------
  // Unknown bit collection
  // --------------------------------------------------------------------------
  function [63:0] unknown_bits;
    input [63:0] value;
    integer i;
    begin
      for (i = 0; i < 64; i = i + 1)
        unknown_bits[i] = (value[i] !== 1'b0) && (value[i] !== 1'b1);
    end
  endfunction

  function [8*16:1] control_name;
    input integer index;
    begin
      case (index)
        0:       control_name = "ro_valid";
        1:       control_name = "ro_last";
        2:       control_name = "link_out_valid";
        3:       control_name = "ahb_hreadyout";
        default: control_name = "ahb_hresp";
      endcase
    end
  endfunction

  reg  [4:0]  control_unknown = 5'd0;
  real        control_first [0:4];
  reg  [63:0] ro_data_unknown       = 64'd0;
  reg  [63:0] link_out_data_unknown = 64'd0;
  reg  [63:0] trim_word_unknown     = 64'd0;
  reg  [63:0] scan_out_unknown      = 64'd0;
  reg  [63:0] ahb_hrdata_unknown    = 64'd0;
  integer     core_samples = 0;
  integer     fab_samples  = 0;

  task note_control;
    input integer index;
    input         value;
    begin
      if (value !== 1'b0 && value !== 1'b1 && !control_unknown[index]) begin
        control_unknown[index] = 1'b1;
        control_first[index]   = $realtime;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks at mid-cycle
  // --------------------------------------------------------------------------
  always @(negedge core_clk) begin
    if (settled && core_samples < check_cycles) begin
      note_control(0, ro_valid);
      note_control(1, ro_last);
      note_control(2, link_out_valid);
      ro_data_unknown       = ro_data_unknown | unknown_bits(ro_data);
      link_out_data_unknown = link_out_data_unknown | unknown_bits(link_out_data);
      trim_word_unknown     = trim_word_unknown | unknown_bits({44'd0, trim_word});
      scan_out_unknown      = scan_out_unknown | unknown_bits({56'd0, scan_out});
      core_samples = core_samples + 1;
    end
  end

  always @(negedge fab_clk) begin
    if (settled && fab_samples < check_cycles) begin
      note_control(3, ahb_hreadyout);
      note_control(4, ahb_hresp);
      ahb_hrdata_unknown = ahb_hrdata_unknown | unknown_bits({32'd0, ahb_hrdata});
      fab_samples = fab_samples + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------
  task report_data;
    input [8*16:1] name;
    input integer  width;
    input [63:0]   mask;
    integer        count;
    integer        i;
    begin
      count = 0;
      for (i = 0; i < 64; i = i + 1)
        count = count + mask[i];
      if (count > 0)
        $display("reset_sim: note %0s has %0d of %0d bits unknown (mask 0x%h)",
                 name, count, width, mask);
    end
  endtask

  integer index;

  initial begin
    wait (core_samples >= check_cycles && fab_samples >= check_cycles);

    report_data("ro_data", 64, ro_data_unknown);
    report_data("link_out_data", 64, link_out_data_unknown);
    report_data("ahb_hrdata", 32, ahb_hrdata_unknown);
    report_data("trim_word", 20, trim_word_unknown);
    report_data("scan_out", 8, scan_out_unknown);

    for (index = 0; index < 5; index = index + 1)
      if (control_unknown[index])
        $display("reset_sim: note %0s unknown at %0.1f ns", control_name(index),
                 control_first[index]);

    if (control_unknown == 5'd0) begin
      $display("reset_sim: PASS control outputs known for %0d core and %0d fab cycles from edge %0d of every clock after release",
               check_cycles, check_cycles, FIRST_CHECK);
    end else begin
      $write("reset_sim: FAIL unknown control outputs:");
      for (index = 0; index < 5; index = index + 1)
        if (control_unknown[index])
          $write(" %0s", control_name(index));
      $write("\n");
    end
    $finish;
  end

endmodule
