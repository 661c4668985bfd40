// ============================================================================
// port_cases_tb.sv : directed port cases against the reference model
// ============================================================================

module tsu_cases_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] A_ID         = 12'h000;
  localparam logic [11:0] A_FAB_STATUS = 12'h004;
  localparam logic [11:0] A_SCRATCH    = 12'h008;
  localparam logic [11:0] A_TB_LIMIT   = 12'h04C;
  localparam logic [11:0] A_TB_INCR    = 12'h054;
  localparam logic [11:0] A_TB_ERR     = 12'h058;
  localparam logic [11:0] A_COINC_WIN  = 12'h070;
  localparam logic [11:0] A_RO_CFG     = 12'h078;
  localparam logic [11:0] A_TB_JUMPS   = 12'h158;
  localparam logic [11:0] A_TB_SNAPS   = 12'h15C;

  localparam logic [31:0] ID_VALUE      = 32'h5453_5501;
  localparam logic [31:0] RO_CFG_RESET  = 32'h0010_0010;
  localparam logic [31:0] COINC_RESET   = 32'h0000_0100;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic          core_clk;
  logic          core_rst_n;
  logic [191:0]  smp_data;
  logic          smp_valid;
  logic          ro_ready;
  logic [63:0]   link_in_data;
  logic          link_in_valid;
  logic          net_clk;
  logic          net_rst_n;
  logic [39:0]   nt_sec;
  logic [27:0]   nt_cyc;
  logic          nt_valid;
  logic          fab_clk;
  logic          fab_rst_n;
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          scan_clk;
  logic          test_mode;
  logic          scan_en;
  logic [7:0]    scan_in;

  logic [63:0]   ro_data;
  logic          ro_valid;
  logic          ro_last;
  logic [63:0]   link_out_data;
  logic          link_out_valid;
  logic [19:0]   trim_word;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [7:0]    scan_out;

  logic [63:0]   model_ro_data;
  logic          model_ro_valid;
  logic          model_ro_last;
  logic [63:0]   model_link_out_data;
  logic          model_link_out_valid;
  logic [19:0]   model_trim_word;
  logic [31:0]   model_ahb_hrdata;
  logic          model_ahb_hreadyout;
  logic          model_ahb_hresp;
  logic [7:0]    model_scan_out;

  // ==========================================================================
  // Design and reference model
  // ==========================================================================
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

  tsu_model model (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .ro_data        (model_ro_data),
    .ro_valid       (model_ro_valid),
    .ro_last        (model_ro_last),
    .ro_ready       (ro_ready),
    .link_in_data   (link_in_data),
    .link_in_valid  (link_in_valid),
    .link_out_data  (model_link_out_data),
    .link_out_valid (model_link_out_valid),
    .net_clk        (net_clk),
    .net_rst_n      (net_rst_n),
    .nt_sec         (nt_sec),
    .nt_cyc         (nt_cyc),
    .nt_valid       (nt_valid),
    .trim_word      (model_trim_word),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (model_ahb_hrdata),
    .ahb_hreadyout  (model_ahb_hreadyout),
    .ahb_hresp      (model_ahb_hresp),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (model_scan_out)
  );

  // ==========================================================================
  // Run control and reporting
  // ==========================================================================
  string  case_name;
  real    core_period;
  bit     passed;
  int     errors;
  event   error_seen;
  longint core_cycle;
  longint fab_cycle;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // Every error of the time step is printed, and the run ends 1 ns later.
  function automatic void report_error(input string text);
    errors++;
    if (errors <= 8)
      $display("%0.3f ns ERROR %s", now_ns(), text);
    -> error_seen;
  endfunction

  initial begin
    @(error_seen);
    #1ns;
    $finish;
  end

  final begin
    if (errors > 0 || !passed)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
  end

  function automatic void expect_value(input string port, input logic [31:0] got,
                                       input logic [31:0] want, input string what);
    if (got !== want)
      report_error($sformatf("%s in fab cycle %0d: got 0x%08h, expected 0x%08h (%s)",
                             port, fab_cycle, got, want, what));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Rising edges at 12i, 1+16j and 2+20k ns never meet. Resets and inputs
  // change between edges.
  initial begin
    core_clk = 0;
    // verilator lint_off ZERODLY
    #(core_period * 1ns);
    forever begin
      core_clk = 1;
      #(core_period * 0.5ns);
      core_clk = 0;
      #(core_period * 0.5ns);
    end
    // verilator lint_on ZERODLY
  end

  initial begin
    net_clk = 0;
    #1ns;
    forever begin
      net_clk = 1;
      #8ns;
      net_clk = 0;
      #8ns;
    end
  end

  initial begin
    fab_clk = 0;
    #2ns;
    forever begin
      fab_clk = 1;
      #10ns;
      fab_clk = 0;
      #10ns;
    end
  end

  always @(posedge core_clk)
    core_cycle++;

  always @(posedge fab_clk)
    fab_cycle++;

  // ==========================================================================
  // Design against model
  // ==========================================================================
  // Every output is judged in the middle of every cycle of its clock, from
  // the third edge after time 0, when the asserted resets have acted.
  bit core_armed;
  bit fab_armed;

  initial begin
    repeat (3)
      @(posedge core_clk);
    core_armed = 1;
  end

  initial begin
    repeat (3)
      @(posedge fab_clk);
    fab_armed = 1;
  end

  function automatic void compare(input string port, input string domain, input longint cycle,
                                  input logic [63:0] got, input logic [63:0] want);
    if (got !== want)
      report_error($sformatf("%s in %s cycle %0d: got 0x%0h, expected 0x%0h (model)",
                             port, domain, cycle, got, want));
  endfunction

  always @(negedge core_clk) begin
    if (core_armed) begin
      compare("ro_data", "core", core_cycle, ro_data, model_ro_data);
      compare("ro_valid", "core", core_cycle, 64'(ro_valid), 64'(model_ro_valid));
      compare("ro_last", "core", core_cycle, 64'(ro_last), 64'(model_ro_last));
      compare("link_out_data", "core", core_cycle, link_out_data, model_link_out_data);
      compare("link_out_valid", "core", core_cycle, 64'(link_out_valid), 64'(model_link_out_valid));
      compare("trim_word", "core", core_cycle, 64'(trim_word), 64'(model_trim_word));
      if (!test_mode)
        compare("scan_out", "core", core_cycle, 64'(scan_out), 64'(model_scan_out));
    end
  end

  always @(negedge fab_clk) begin
    if (fab_armed) begin
      compare("ahb_hrdata", "fab", fab_cycle, 64'(ahb_hrdata), 64'(model_ahb_hrdata));
      compare("ahb_hreadyout", "fab", fab_cycle, 64'(ahb_hreadyout), 64'(model_ahb_hreadyout));
      compare("ahb_hresp", "fab", fab_cycle, 64'(ahb_hresp), 64'(model_ahb_hresp));
    end
  end

  // ==========================================================================
  // AHB master
  // ==========================================================================
  // The master drives 1 ns after a fabric edge and judges the slave's
  // outputs in the middle of the cycle.
  task automatic next_fab_cycle();
    @(posedge fab_clk);
    #1ns;
  endtask

  task automatic drive_address(input bit write, input logic [11:0] addr);
    ahb_hsel   = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = addr;
    ahb_hsize  = 3'd2;
    ahb_hready = 1;
  endtask

  task automatic drive_idle();
    ahb_hsel   = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
  endtask

  // one transfer, its address phase in the next fabric cycle
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
    next_fab_cycle();
    drive_address(write, addr);
    next_fab_cycle();
    drive_idle();
    ahb_hwdata = wdata;
    forever begin
      @(negedge fab_clk);
      if (ahb_hreadyout)
        break;
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    bit          error;
    transfer(1, addr, value, rdata, error);
    if (error)
      report_error($sformatf("ahb_hresp in fab cycle %0d: got ERROR, expected OKAY (write of 0x%03h)",
                             fab_cycle, addr));
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] value);
    bit error;
    transfer(0, addr, 32'd0, value, error);
    if (error)
      report_error($sformatf("ahb_hresp in fab cycle %0d: got ERROR, expected OKAY (read of 0x%03h)",
                             fab_cycle, addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] value;
    read_register(addr, value);
    expect_value("ahb_hrdata", value, want, what);
  endtask

  // Fabric registers answer in one data cycle, so their transfers can follow
  // each other with no idle cycle. Each read expects the given data.
  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] data;
  } access_t;

  task automatic fabric_burst(input access_t burst[$], input string what);
    for (int i = 0; i <= burst.size(); i++) begin
      next_fab_cycle();
      if (i > 0 && burst[i-1].write)
        ahb_hwdata = burst[i-1].data;
      if (i < burst.size())
        drive_address(burst[i].write, burst[i].addr);
      else
        drive_idle();
      if (i > 0) begin
        @(negedge fab_clk);
        expect_value("ahb_hreadyout", 32'(ahb_hreadyout), 32'd1, what);
        expect_value("ahb_hresp", 32'(ahb_hresp), 32'd0, what);
        if (!burst[i-1].write)
          expect_value("ahb_hrdata", ahb_hrdata, burst[i-1].data, what);
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic start_up();
    repeat (5)
      @(posedge fab_clk);
    #0.5ns;
    fab_rst_n = 1;
    repeat (3)
      @(posedge net_clk);
    #0.5ns;
    net_rst_n = 1;
    repeat (4)
      @(posedge core_clk);
    #0.5ns;
    core_rst_n = 1;
    wait_core_ready();
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_register(A_FAB_STATUS, status);
      polls++;
      if (polls > 50) begin
        report_error("FAB_STATUS[0] still 0 after 50 reads");
        return;
      end
    end while (!status[0]);
  endtask

  // The slave sees the core out of reset from the second fabric edge after
  // the core's internal reset rises, which is the 10th core edge after the
  // port is released.
  bit fab_sees_core;

  task automatic core_reset_pulse(input real delay_ns, input real hold_ns);
    #(delay_ns * 1ns);
    fab_sees_core = 0;
    core_rst_n    = 0;
    #(hold_ns * 1ns);
    core_rst_n    = 1;
    repeat (10)
      @(posedge core_clk);
    repeat (2)
      @(posedge fab_clk);
    fab_sees_core = 1;
  endtask

  // ==========================================================================
  // Network time
  // ==========================================================================
  // A new value is put on nt_cyc at each falling edge. A step replaces the
  // value after STEP_FROM by one that reaches STEP_TO, the next multiple of
  // 16, after the given number of network cycles.
  localparam int STEP_FROM = 1488;
  localparam int STEP_TO   = 1440;

  int net_count;
  int net_restart = -1;
  int step_spacing;
  bit step_armed;
  bit step_done;

  always @(negedge net_clk) begin
    if (net_restart >= 0) begin
      net_count   = net_restart;
      net_restart = -1;
    end else if (step_armed && net_count == STEP_FROM) begin
      net_count  = STEP_TO + 1 - step_spacing;
      step_armed = 0;
      step_done  = 1;
    end else begin
      net_count = net_count + 1;
    end
    nt_cyc = 28'(net_count);
  end

  // ==========================================================================
  // Case replay
  // ==========================================================================
  // Three core accesses before each reset, two after it, so the request
  // toggle has seen an odd number of accesses when the reset comes, both
  // since the fabric reset and since the core reset before. The fabric
  // stays idle through the reset and for 20 core cycles after it, so the
  // held request is still the write when the core leaves reset.
  task automatic case_replay();
    real gaps   [4] = '{300.0, 0.0, 150.0, 400.0};
    real resets [4] = '{250.0, 200.0, 300.0, 230.0};

    start_up();
    foreach (gaps[i]) begin
      write_register(A_RO_CFG, 32'h00AB_0123);
      expect_read(A_RO_CFG, 32'h00AB_0123, "RO_CFG as written");
      write_register(A_RO_CFG, 32'h00AB_0123);

      #((gaps[i] + 0.5) * 1ns);
      core_rst_n = 0;
      #(resets[i] * 1ns);
      core_rst_n = 1;
      repeat (20)
        @(posedge core_clk);
      wait_core_ready();
      expect_read(A_RO_CFG, RO_CFG_RESET, $sformatf("RO_CFG after a core reset %0.0f ns after its write", gaps[i]));
      expect_read(A_COINC_WIN, COINC_RESET, "COINC_WIN after the core reset");
      $display("%0.3f ns replay: gap %0.0f ns, reset %0.0f ns, RO_CFG at reset value",
               now_ns(), gaps[i], resets[i]);
    end
  endtask

  // ==========================================================================
  // Case replay_ack
  // ==========================================================================
  // The core reset is asserted a swept time after the address phase of a
  // read of COINC_WIN and held for 248 ns. The sweep runs from 3 to 148 ns
  // in steps of 0.73 ns, across every point of the crossing: the reset
  // comes before the core executes the read (the read ends with ERROR),
  // between the core's capture of the read data and the slave's load of it
  // into ahb_hrdata (the held data has no reset, so the read ends with OKAY
  // and the written value), and after the read has ended. Fabric registers
  // are accessed back to back during the reset, and COINC_WIN is read again
  // in the first fabric cycle in which the slave sees the core.
  task automatic reset_traffic(input int pass);
    logic [31:0] scratch_value;
    bit          last_was_status;
    int          n;

    scratch_value   = 32'h5A00_0000 | 32'(pass);
    last_was_status = 0;
    n = 0;
    forever begin
      next_fab_cycle();
      if (n == 3)
        ahb_hwdata = scratch_value;
      if (fab_sees_core)
        break;
      case (n)
        2:       drive_address(1, A_SCRATCH);
        4:       drive_address(0, A_SCRATCH);
        default: drive_address(0, A_FAB_STATUS);
      endcase
      if (n > 0) begin
        @(negedge fab_clk);
        expect_value("ahb_hreadyout", 32'(ahb_hreadyout), 32'd1, "fabric access during a core reset");
        expect_value("ahb_hresp", 32'(ahb_hresp), 32'd0, "fabric access during a core reset");
        if (n == 5)
          expect_value("ahb_hrdata", ahb_hrdata, scratch_value, "SCRATCH during a core reset");
      end
      last_was_status = (n != 2 && n != 4);
      n++;
      if (n > 100) begin
        report_error("the core reset did not end within 100 fabric cycles");
        return;
      end
    end

    // first cycle in which the slave sees the core
    drive_address(0, A_COINC_WIN);
    @(negedge fab_clk);
    if (last_was_status)
      expect_value("ahb_hrdata", ahb_hrdata, 32'd0, "FAB_STATUS in the cycle before");
    next_fab_cycle();
    drive_idle();
    forever begin
      @(negedge fab_clk);
      if (ahb_hreadyout)
        break;
    end
    expect_value("ahb_hresp", 32'(ahb_hresp), 32'd0, "read of COINC_WIN as the core leaves reset");
    expect_value("ahb_hrdata", ahb_hrdata, COINC_RESET, "read of COINC_WIN as the core leaves reset");
  endtask

  localparam real SWEEP_FROM = 3.0;
  localparam real SWEEP_TO   = 148.0;
  localparam real SWEEP_STEP = 0.73;

  task automatic case_replay_ack();
    real         delay;
    logic [31:0] value;
    bit          error;
    string       outcome;
    int          reads_okay;
    int          reads_error;
    int          okay_in_window;

    start_up();
    reads_okay     = 0;
    reads_error    = 0;
    okay_in_window = 0;
    for (int i = 0; SWEEP_FROM + i * SWEEP_STEP <= SWEEP_TO; i++) begin
      delay = SWEEP_FROM + i * SWEEP_STEP;
      write_register(A_COINC_WIN, 32'h0000_0500);
      expect_read(A_COINC_WIN, 32'h0000_0500, "COINC_WIN as written");

      // read with the core reset on its way, address phase in the next cycle
      @(posedge fab_clk);
      fab_sees_core = 0;
      fork
        core_reset_pulse(delay, 248.0);
      join_none
      #1ns;
      drive_address(0, A_COINC_WIN);
      next_fab_cycle();
      drive_idle();
      forever begin
        @(negedge fab_clk);
        if (ahb_hreadyout)
          break;
      end
      error = ahb_hresp;
      value = ahb_hrdata;
      if (error) begin
        reads_error++;
      end else begin
        reads_okay++;
        if (delay >= 64.0 && delay <= 120.0)
          okay_in_window++;
        expect_value("ahb_hrdata", value, 32'h0000_0500, "read of COINC_WIN ahead of the core reset");
      end

      reset_traffic(i);
      expect_read(A_FAB_STATUS, 32'd1, "FAB_STATUS after the core reset");
      expect_read(A_COINC_WIN, COINC_RESET, "COINC_WIN after the core reset");
      outcome = error ? "ERROR" : "OKAY";
      $display("%0.3f ns replay_ack: reset %0.2f ns after the address phase, read %s",
               now_ns(), delay, outcome);
    end
    $display("%0.3f ns replay_ack: %0d reads OKAY with 0x00000500 (%0d of them with the reset 64 to 120 ns after the address phase), %0d reads ERROR",
             now_ns(), reads_okay, okay_in_window, reads_error);
    // The sweep must reach both ends of the crossing and the window between
    // capture and load.
    if (reads_error == 0 || okay_in_window == 0)
      report_error("the sweep did not reach both outcomes and the window between capture and load");
  endtask

  // ==========================================================================
  // Case snap_step
  // ==========================================================================
  // Each pass starts from a core reset, with network time such that the
  // first used snapshot (1440) jumps and the next three update the filter.
  // Network time then steps back 49 cycles after 1488.
  task automatic case_snap_step();
    int          spacings [3] = '{1, 2, 3};
    logic [31:0] error_value;
    logic [31:0] incr_value;

    nt_valid = 1;
    nt_sec   = 40'd100;
    start_up();
    foreach (spacings[i]) begin
      @(posedge core_clk);
      #0.5ns;
      core_rst_n   = 0;
      step_spacing = spacings[i];
      step_armed   = 1;
      step_done    = 0;
      net_restart  = 1420;
      #100ns;
      core_rst_n = 1;
      wait_core_ready();
      write_register(A_TB_LIMIT, 32'h7FFF_FFFF);

      wait (step_done);
      repeat (40)
        @(posedge net_clk);
      expect_read(A_TB_SNAPS, 32'd6, "TB_SNAPS, four ahead of the step and two after it");
      expect_read(A_TB_JUMPS, 32'd1, "TB_JUMPS, the first snapshot alone jumps");
      read_register(A_TB_ERR, error_value);
      read_register(A_TB_INCR, incr_value);
      $display("%0.3f ns snap_step: snapshots %0d network cycles apart, TB_ERR 0x%08h, TB_INCR 0x%06h, trim_word 0x%05h",
               now_ns(), spacings[i], error_value, incr_value, trim_word);
    end
  endtask

  // ==========================================================================
  // Case scratch_raw
  // ==========================================================================
  task automatic case_scratch_raw();
    access_t burst[$];

    start_up();
    write_register(A_SCRATCH, 32'hA5A5_A5A5);

    burst = '{'{1, A_SCRATCH, 32'h1234_5678}, '{0, A_SCRATCH, 32'h1234_5678}};
    fabric_burst(burst, "SCRATCH read in the data phase of its write");

    burst = '{'{1, A_ID, 32'hFFFF_0000}, '{0, A_SCRATCH, 32'h1234_5678}};
    fabric_burst(burst, "SCRATCH read after a write to ID");

    burst = '{'{1, A_SCRATCH, 32'h0F0F_1234}, '{0, A_ID, ID_VALUE}, '{0, A_SCRATCH, 32'h0F0F_1234}};
    fabric_burst(burst, "ID read in the data phase of a SCRATCH write");

    burst = '{'{1, A_SCRATCH, 32'hCAFE_F00D}, '{1, A_SCRATCH, 32'h1357_9BDF},
              '{0, A_SCRATCH, 32'h1357_9BDF}, '{0, A_FAB_STATUS, 32'd1}};
    fabric_burst(burst, "SCRATCH read after two writes");

    expect_read(A_SCRATCH, 32'h1357_9BDF, "SCRATCH after the bursts");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "replay";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.0;

    // ports at rest, resets asserted
    core_rst_n    = 0;
    net_rst_n     = 0;
    fab_rst_n     = 0;
    smp_data      = '0;
    smp_valid     = 0;
    ro_ready      = 1;
    link_in_data  = '0;
    link_in_valid = 0;
    nt_sec        = '0;
    nt_cyc        = '0;
    nt_valid      = 0;
    net_count     = 0;
    ahb_hsel      = 0;
    ahb_haddr     = '0;
    ahb_htrans    = 2'b00;
    ahb_hwrite    = 0;
    ahb_hsize     = 3'd2;
    ahb_hwdata    = '0;
    ahb_hready    = 1;
    scan_clk      = 0;
    test_mode     = 0;
    scan_en       = 0;
    scan_in       = '0;

    fork
      begin
        #400us;
        report_error("watchdog after 400 us");
      end
    join_none

    case (case_name)
      "replay":      case_replay();
      "replay_ack":  case_replay_ack();
      "snap_step":   case_snap_step();
      "scratch_raw": case_scratch_raw();
      default:       report_error($sformatf("unknown case %s", case_name));
    endcase

    repeat (4)
      @(posedge fab_clk);
    passed = (errors == 0);
    $display("%0.3f ns case %s done", now_ns(), case_name);
    $finish;
  end

endmodule
