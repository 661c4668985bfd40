// ============================================================================
// request_crossing_tb.sv : AHB request crossing with late write data
// ============================================================================

// Transport delay of one crossing. Every change arrives, however close it
// follows the one before.
module crossing_delay #(
  parameter int  WIDTH    = 1,
  parameter real DELAY_NS = 0.1
) (
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  task automatic arrive(input logic [WIDTH-1:0] value);
    fork
      begin
        #(DELAY_NS * 1ns);
        q = value;
      end
    join_none
  endtask

  initial begin
    arrive(d);
    forever begin
      @(d);
      arrive(d);
    end
  end

endmodule

module request_crossing_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [11:0] A_COINC_WIN = 12'h070;
  localparam logic [11:0] A_RO_CFG    = 12'h078;

  localparam logic [31:0] COINC_WIN_MASK = 32'h0000_FFFF;
  localparam logic [31:0] RO_CFG_MASK    = 32'h00FF_01FF;

  // The write data is 0.5 ns later than the 12.0 ns bound of the request
  // crossing, as a core clock skew that the constraints do not bound
  // would make it.
  localparam real TOGGLE_NS = 0.1;
  localparam real FIELD_NS  = 12.0;
  localparam real WDATA_NS  = 12.5;

  // Fabric edge k is at 11.8 + 20k ns and core edges at 12i ns, so every
  // third fabric edge lies 0.2 ns ahead of a core edge.
  localparam real FAB_FIRST_NS = 11.8;
  localparam real FAB_NS       = 20.0;
  localparam real CORE_NS      = 12.0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  logic core_seen;
  logic fab_seen;

  initial begin
    core_clk = 0;
    #(CORE_NS * 1ns);
    forever begin
      core_clk = 1;
      #(CORE_NS * 0.5ns);
      core_clk = 0;
      #(CORE_NS * 0.5ns);
    end
  end

  initial begin
    fab_clk = 0;
    #(FAB_FIRST_NS * 1ns);
    forever begin
      fab_clk = 1;
      #(FAB_NS * 0.5ns);
      fab_clk = 0;
      #(FAB_NS * 0.5ns);
    end
  end

  // Each side sees the other out of reset 50 ns after both ports are
  // released.
  initial begin
    core_rst_n = 0;
    fab_rst_n  = 0;
    core_seen  = 0;
    fab_seen   = 0;
    #100.5ns;
    core_rst_n = 1;
    fab_rst_n  = 1;
    #50ns;
    core_seen = 1;
    fab_seen  = 1;
  end

  // ==========================================================================
  // AHB slave, crossing and register file
  // ==========================================================================
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        req_tgl;
  logic [11:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        core_req_tgl;
  logic [11:0] core_req_addr;
  logic        core_req_write;
  logic [31:0] core_req_wdata;
  logic        ack_tgl;
  logic [31:0] ack_rdata;

  tsu_ahb u_ahb (
    .clk           (fab_clk),
    .rst_n         (fab_rst_n),
    .core_ok       (core_seen),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .req_tgl       (req_tgl),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack_tgl       (ack_tgl),
    .ack_rdata     (ack_rdata)
  );

  crossing_delay #(.WIDTH(1),  .DELAY_NS(TOGGLE_NS)) u_toggle_delay (.d(req_tgl),   .q(core_req_tgl));
  crossing_delay #(.WIDTH(12), .DELAY_NS(FIELD_NS))  u_addr_delay   (.d(req_addr),  .q(core_req_addr));
  crossing_delay #(.WIDTH(1),  .DELAY_NS(FIELD_NS))  u_write_delay  (.d(req_write), .q(core_req_write));
  crossing_delay #(.WIDTH(32), .DELAY_NS(WDATA_NS))  u_wdata_delay  (.d(req_wdata), .q(core_req_wdata));

  tsu_regs u_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .fab_ok          (fab_seen),
    .req_tgl         (core_req_tgl),
    .req_addr        (core_req_addr),
    .req_write       (core_req_write),
    .req_wdata       (core_req_wdata),
    .ack_tgl         (ack_tgl),
    .ack_rdata       (ack_rdata),
    .ch_en           (),
    .bl_shift        (),
    .ch_thr          (),
    .ch_holdoff      (),
    .tb_load_pending (),
    .tb_load_done    (1'b0),
    .tb_k            (),
    .tb_kp           (),
    .tb_ki           (),
    .tb_kt           (),
    .tb_limit        (),
    .tb_comp         (),
    .coinc_win       (),
    .accept_all      (),
    .ro_pre          (),
    .ro_len          (),
    .tb_incr         (24'd0),
    .tb_err          (32'd0),
    .tb_locked       (1'b0),
    .tb_now_sec      (40'd0),
    .tb_now_cyc      (28'd0),
    .tb_now_frac     (24'd0),
    .cnt_qin         ('0),
    .cnt_drop        ('0),
    .cnt_merged      (1'b0),
    .cnt_link_in     (1'b0),
    .cnt_accept_bits ('0),
    .cnt_hdr_lost    (1'b0),
    .cnt_captures    (1'b0),
    .cnt_trunc       (1'b0),
    .cnt_jumps       (1'b0),
    .cnt_snaps       (1'b0)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int errors;
  bit done;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void report_error(input string text);
    errors++;
    $display("%0.3f ns ERROR %s", now_ns(), text);
  endfunction

  // Every toggle must reach the core side less than 0.5 ns ahead of a core
  // edge, or the case does not test the late write data.
  real toggle_ns;
  bit  toggle_waiting;
  int  toggles;
  real worst_lead_ns;

  initial begin
    forever begin
      @(core_req_tgl);
      if (core_seen) begin
        toggle_ns      = now_ns();
        toggle_waiting = 1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (toggle_waiting) begin
      toggle_waiting = 0;
      toggles++;
      if (now_ns() - toggle_ns > worst_lead_ns)
        worst_lead_ns = now_ns() - toggle_ns;
      if (now_ns() - toggle_ns > 0.5)
        report_error($sformatf("toggle arrived %0.3f ns ahead of the core edge", now_ns() - toggle_ns));
    end
  end

  // ==========================================================================
  // AHB master
  // ==========================================================================
  // The toggle is launched at the end of the first data cycle, so the
  // address phase is placed two fabric edges ahead of an edge that lies
  // 0.2 ns before a core edge.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
    int edge_index;
    do begin
      @(posedge fab_clk);
      edge_index = int'((now_ns() - FAB_FIRST_NS) / FAB_NS);
    end while ((edge_index + 2) % 3 != 0);
    #1ns;
    ahb_hsel   = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = addr;
    ahb_hsize  = 3'd2;
    @(posedge fab_clk);
    #1ns;
    ahb_hsel   = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    forever begin
      @(negedge fab_clk);
      if (ahb_hreadyout)
        break;
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic write_then_read(input logic [11:0] addr, input string name, input logic [31:0] value,
                                 input logic [31:0] mask);
    logic [31:0] rdata;
    bit          error;
    transfer(1, addr, value, rdata, error);
    if (error)
      report_error($sformatf("write of 0x%08h to %s answered ERROR", value, name));
    transfer(0, addr, 32'd0, rdata, error);
    if (error)
      report_error($sformatf("read of %s answered ERROR", name));
    else if (rdata !== (value & mask))
      report_error($sformatf("%s read back 0x%08h, expected 0x%08h", name, rdata, value & mask));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  logic [31:0] values [8] = '{32'h0000_1234, 32'h00C3_0155, 32'h0000_ABCD, 32'h005A_00AA,
                              32'h0000_0F0F, 32'h00E1_01E1, 32'h0000_7001, 32'h0001_0002};

  initial begin
    ahb_hsel   = 0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize  = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1;

    fork
      begin
        #20us;
        report_error("watchdog after 20 us");
        $finish;
      end
    join_none

    wait (core_seen && fab_seen);
    foreach (values[i]) begin
      if (i % 2 == 0)
        write_then_read(A_COINC_WIN, "COINC_WIN", values[i], COINC_WIN_MASK);
      else
        write_then_read(A_RO_CFG, "RO_CFG", values[i], RO_CFG_MASK);
    end

    if (toggles != 2 * $size(values))
      report_error($sformatf("%0d toggles reached the core side, expected %0d", toggles, 2 * $size(values)));
    done = 1;
    $finish;
  end

  final begin
    if (errors == 0 && done)
      $display("request_crossing: PASS %0d writes read back, toggles at most %0.3f ns ahead of a core edge",
               $size(values), worst_lead_ns);
    else
      $display("request_crossing: FAIL %0d errors", errors);
  end

endmodule
