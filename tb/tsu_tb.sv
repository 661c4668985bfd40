// ============================================================================
// tsu_tb.sv : self-checking top-level testbench of tsu
// ============================================================================

// The bench mixes int and vector arithmetic freely, so width warnings are
// turned off for this file only and on again at its end.
// verilator lint_off WIDTHEXPAND
// verilator lint_off WIDTHTRUNC

module tsu_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int     DEPTH     = 12;
  localparam int     WINDOW    = (DEPTH - 1) * 192;
  localparam longint CYC_SEC   = 64'd62_500_000;
  localparam longint MASK36    = 64'hF_FFFF_FFFF;
  localparam int     RING_HIST = 4096;
  localparam int     TIME_TOL  = 256;

  localparam int M_QUIET  = 0;
  localparam int M_PULSES = 1;
  localparam int M_DENSE  = 2;
  localparam int M_FLAT   = 3;

  localparam int A_ID          = 'h000;
  localparam int A_FAB_STATUS  = 'h004;
  localparam int A_SCRATCH     = 'h008;
  localparam int A_CH_EN       = 'h040;
  localparam int A_FE_CFG      = 'h044;
  localparam int A_TB_CTRL     = 'h048;
  localparam int A_TB_LIMIT    = 'h04C;
  localparam int A_TB_COMP     = 'h050;
  localparam int A_TB_INCR     = 'h054;
  localparam int A_TB_ERR      = 'h058;
  localparam int A_TB_STATUS   = 'h05C;
  localparam int A_NOW_CYC     = 'h060;
  localparam int A_NOW_SECL    = 'h064;
  localparam int A_NOW_SECH    = 'h068;
  localparam int A_NOW_FRAC    = 'h06C;
  localparam int A_COINC_WIN   = 'h070;
  localparam int A_COINC_CTRL  = 'h074;
  localparam int A_RO_CFG      = 'h078;
  localparam int A_CH_CFG      = 'h080;
  localparam int A_QIN         = 'h100;
  localparam int A_DROP        = 'h120;
  localparam int A_MERGED      = 'h140;
  localparam int A_LINK_IN     = 'h144;
  localparam int A_ACCEPTED    = 'h148;
  localparam int A_HDR_LOST    = 'h14C;
  localparam int A_CAPTURES    = 'h150;
  localparam int A_TRUNC       = 'h154;
  localparam int A_TB_JUMPS    = 'h158;
  localparam int A_TB_SNAPS    = 'h15C;

  typedef struct packed {
    logic [31:0] id;
    logic [2:0]  ch;
    logic [31:0] t;
    logic [31:0] n;
    logic [4:0]  sub;
    logic [11:0] amp;
    logic [23:0] pos;
    logic [7:0]  stamp;
    logic [35:0] c;
    logic [12:0] sec;
    logic        timed;
    logic [47:0] ntrue;
  } event_t;

  typedef struct packed {
    event_t      ev;
    logic [31:0] pre;
    logic [31:0] len;
    logic [31:0] restart;
    logic [31:0] hb;
  } capture_t;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic          core_clk;
  logic          net_clk;
  logic          fab_clk;
  logic          core_rst_n;
  logic          net_rst_n;
  logic          fab_rst_n;
  logic [191:0]  smp_data;
  logic          smp_valid;
  logic          ro_ready;
  logic [63:0]   link_in_data;
  logic          link_in_valid;
  logic [39:0]   nt_sec;
  logic [27:0]   nt_cyc;
  logic          nt_valid;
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

  logic [63:0]   ref_ro_data;
  logic          ref_ro_valid;
  logic          ref_ro_last;
  logic [63:0]   ref_link_out_data;
  logic          ref_link_out_valid;
  logic [19:0]   ref_trim_word;
  logic [31:0]   ref_ahb_hrdata;
  logic          ref_ahb_hreadyout;
  logic          ref_ahb_hresp;
  logic [7:0]    ref_scan_out;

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

  tsu_model \ref (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .ro_data        (ref_ro_data),
    .ro_valid       (ref_ro_valid),
    .ro_last        (ref_ro_last),
    .ro_ready       (ro_ready),
    .link_in_data   (link_in_data),
    .link_in_valid  (link_in_valid),
    .link_out_data  (ref_link_out_data),
    .link_out_valid (ref_link_out_valid),
    .net_clk        (net_clk),
    .net_rst_n      (net_rst_n),
    .nt_sec         (nt_sec),
    .nt_cyc         (nt_cyc),
    .nt_valid       (nt_valid),
    .trim_word      (ref_trim_word),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ref_ahb_hrdata),
    .ahb_hreadyout  (ref_ahb_hreadyout),
    .ahb_hresp      (ref_ahb_hresp),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (ref_scan_out)
  );

  // ==========================================================================
  // Run control and reporting
  // ==========================================================================
  string       test_name;
  int          seed;
  bit          trace;
  int          stepping;
  real         core_period;
  int unsigned rng_state;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  bit failed;

  bit passed;
  bit mismatch_seen;

  // The verdict is printed once, last, whichever process found a fault first.
  function automatic void fail(input string msg);
    if (failed)
      return;
    failed = 1;
    $display("%0.3f ns ERROR %s", now_ns(), msg);
    $finish;
  endfunction

  final begin
    if (failed || !passed)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
  end

  function automatic void expect_eq(input string what, input longint got, input longint want);
    if (got != want)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, want));
  endfunction

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int urange(input int lo, input int hi);
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Rising edges at 12i, 1+16j and 2+20k ns never meet, so every
  // cross-domain sample in the emulation below has one defined order.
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

  // ==========================================================================
  // Stimulus state
  // ==========================================================================
  bit          cmp_ro_armed;
  bit          cmp_link_armed;
  bit          cmp_rdata_armed;

  int          ch_mode  [8];
  int          ch_rate  [8];
  int          ch_base  [8];
  int          noise_amp;
  int          valid_drop;
  int          plan [longint];
  int          ro_mode;
  int          ro_prob;
  int          li_mode;
  int          li_prob;
  logic [63:0] li_plan [int];

  // Each domain block signals its tick after it has updated the emulation,
  // so that a test waiting on it sees the state of the new cycle.
  event        core_tick;
  event        net_tick;
  event        fab_tick;
  bit          core_rst_req;
  bit          net_rst_req;
  bit          fab_rst_req;

  bit          g_nt_valid;
  longint      nt_gen;
  longint      nt_sec_base;
  longint      nt_step_req;
  real         seg_tau [$];
  longint      seg_nt  [$];
  int          snap_k;
  int          net_edges;
  int          snap_edge;

  // ==========================================================================
  // Emulation state, resets and domain crossings
  // ==========================================================================
  int          cyc;
  int          fcyc;
  bit          core_int_n;
  bit          fab_int_n;
  bit          net_int_n;
  bit          core_port_prev;
  int          core_rel;
  bit          fab_port_prev;
  int          fab_rel;
  bit          net_port_prev;
  int          net_rel;

  bit          cint_hist [256];
  int          ccnt_hist [256];
  real         edge_hist [256];
  bit          li_v_hist [256];
  logic [63:0] li_d_hist [256];
  logic [15:0] win_hist  [256];
  bit          all_hist  [256];
  logic [31:0] rocfg_hist[256];
  bit          trl_hist  [256];
  int          ccount;

  // fabric side of the access handshake
  int          f_phase;
  bit          f_req;
  bit          f_fa1;
  bit          f_fa2;
  bit          f_fs1;
  bit          f_fs2;
  int          f_addr;
  bit          f_write;
  logic [31:0] f_wdata;
  logic [31:0] f_scratch;
  bit          f_rd_check;
  logic [31:0] f_rd_value;
  logic [31:0] f_rd_mask;
  int          f_done;

  // core side of the access handshake
  bit          c_r1;
  bit          c_r2;
  bit          c_ack;
  bit          c_ok1;
  bit          c_ok2;
  logic [31:0] c_rdata;
  logic [31:0] c_rmask;
  int          exec_count;

  // core registers
  logic [7:0]  r_chen;
  logic [3:0]  r_fecfg;
  logic [19:4] r_tbctrl;
  bit          r_load;
  logic [30:0] r_tblimit;
  logic [25:0] r_tbcomp;
  logic [15:0] r_win;
  bit          r_all;
  logic [31:0] r_rocfg;
  logic [31:0] r_chcfg [8];
  logic [31:0] r_qin   [8];
  logic [31:0] r_drop  [8];
  logic [31:0] r_merged;
  logic [31:0] r_linkin;
  logic [31:0] r_acc;
  logic [31:0] r_lost;
  logic [31:0] r_capt;
  logic [31:0] r_trunc;
  logic [31:0] r_jumps;
  logic [31:0] r_snaps;
  logic [39:0] r_now_sec;
  logic [23:0] r_now_frac;
  bit          r_now_known;
  bit          tb_free;

  // front ends and rings
  logic [19:0] fe_b     [8];
  int          fe_cnt   [8];
  bit          fe_first [8];
  bit          fe_pv    [8];
  int          fe_py1   [8];
  int          wcnt     [8];
  int          since    [8];
  int          restart_pos [8];
  int          en_change   [8];
  bit          en_hist  [8][256];
  logic [31:0] wrec     [8][256];
  bit          wrec_ok  [8][256];
  event_t      evp      [8][256];
  bit          evp_ok   [8][256];
  event_t      arr      [8][256];
  bit          arr_ok   [8][256];
  logic [31:0] ring_word [8][RING_HIST];
  int          ring_tag  [8][RING_HIST];
  logic [11:0] word_s0  [8][256];
  logic [11:0] word_s1  [8][256];
  bit          word_v   [256];
  int          next_id;

  // merge and link output
  int          inc_qin  [8];
  int          inc_drop [8];
  int          inc_merged;
  event_t      mq [8][$];
  int          tie_ptr;
  event_t      lo_exp    [8];
  bit          lo_exp_ok [8];
  bit          lo_l_valid;
  event_t      lo_l_ev;
  event_t      last_lo   [8];
  int          last_lo_cycle [8];
  event_t      last_any_lo;
  bit          last_any_ok;

  // coincidence, accept queue, header FIFO
  bit          ls_valid [DEPTH];
  bit          ls_acc   [DEPTH];
  bit          ls_pend  [DEPTH];
  int          ls_age   [DEPTH];
  event_t      ls_ev    [DEPTH];
  int          ls_wp;
  bit          rs_valid [DEPTH];
  int          rs_age   [DEPTH];
  logic [35:0] rs_c     [DEPTH];
  int          rs_wp;
  event_t      acq [$];
  event_t      fifo_ev [$];
  int          fifo_at [$];
  int          h1_cycle;
  bit          ro_idle;
  int          hb_cycle;
  capture_t    cap_q [$];
  bit          accepted_id [int];
  bit          trunc_id    [int];
  int          tot_acc;
  int          tot_lost;
  int          tot_capt;

  // readout stream
  int          p_state;
  capture_t    p_cap;
  logic [63:0] p_words [$];
  bit          ro_v_prev;
  bit          ro_r_prev;
  logic [63:0] ro_d_prev;
  bit          ro_l_prev;
  bit          ro_ready_cur;
  int          hdr_sec_seen [longint];

  // time checks and figures
  bit          c4_on;
  int          c4_from;
  bit          track_on;
  bit          track_ok;
  longint      track_base;
  int          track_n;
  bit          lat_on;
  int          lat_max;
  int          lat_pair_a;
  int          lat_pair_b;
  bit          rate_on;
  int          rate_events;
  int          rate_cycles;
  int          lo_total;

  // ==========================================================================
  // Register map
  // ==========================================================================
  function automatic bit core_mapped(input int a);
    if (a >= 'h040 && a <= 'h078)
      return 1;
    if (a >= 'h080 && a <= 'h09C)
      return 1;
    if (a >= 'h100 && a <= 'h15C)
      return 1;
    return 0;
  endfunction

  function automatic bit fab_mapped(input int a);
    return a == A_ID || a == A_FAB_STATUS || a == A_SCRATCH;
  endfunction

  function automatic logic [27:0] tb_cycles(input longint units);
    return 28'((units >> 24) % CYC_SEC);
  endfunction

  // Read value of the executing cycle, with the bits the bench can judge.
  function automatic void reg_read(input int a, output logic [31:0] v, output logic [31:0] m);
    longint units;
    units = longint'(ccount) * 64'hC00000;
    v = 0;
    m = 32'hFFFFFFFF;
    case (a)
      A_CH_EN:       v = {24'b0, r_chen};
      A_FE_CFG:      v = {28'b0, r_fecfg};
      A_TB_CTRL: begin
        v = {12'b0, r_tbctrl, 3'b0, r_load};
        if (!tb_free)
          m = 32'hFFFFFFFE;
      end
      A_TB_LIMIT:    v = {1'b0, r_tblimit};
      A_TB_COMP:     v = {6'b0, r_tbcomp};
      A_TB_INCR: begin
        v = 32'hC00000;
        if (!tb_free)
          m = 32'hFF000000;
      end
      A_TB_ERR: begin
        if (!tb_free)
          m = 0;
      end
      A_TB_STATUS: begin
        if (!tb_free)
          m = 32'hFFFFFFFE;
      end
      A_NOW_CYC: begin
        v = {4'b0, tb_cycles(units)};
        if (!tb_free)
          m = 32'hF0000000;
      end
      A_NOW_SECL: begin
        v = r_now_sec[31:0];
        if (!r_now_known)
          m = 0;
      end
      A_NOW_SECH: begin
        v = {24'b0, r_now_sec[39:32]};
        if (!r_now_known)
          m = 32'hFFFFFF00;
      end
      A_NOW_FRAC: begin
        v = {8'b0, r_now_frac};
        if (!r_now_known)
          m = 32'hFF000000;
      end
      A_COINC_WIN:   v = {16'b0, r_win};
      A_COINC_CTRL:  v = {31'b0, r_all};
      A_RO_CFG:      v = r_rocfg;
      A_MERGED:      v = r_merged;
      A_LINK_IN:     v = r_linkin;
      A_ACCEPTED:    v = r_acc;
      A_HDR_LOST:    v = r_lost;
      A_CAPTURES:    v = r_capt;
      A_TRUNC:       v = r_trunc;
      A_TB_JUMPS: begin
        v = r_jumps;
        if (!tb_free)
          m = 0;
      end
      A_TB_SNAPS: begin
        v = r_snaps;
        if (!tb_free)
          m = 0;
      end
      default: begin
        if (a >= A_CH_CFG && a < A_CH_CFG + 32)
          v = r_chcfg[(a - A_CH_CFG) / 4];
        else if (a >= A_QIN && a < A_QIN + 32)
          v = r_qin[(a - A_QIN) / 4];
        else if (a >= A_DROP && a < A_DROP + 32)
          v = r_drop[(a - A_DROP) / 4];
      end
    endcase

    // TB_NOW_CYC latches the other three
    if (a == A_NOW_CYC) begin
      r_now_known = tb_free;
      r_now_sec   = 40'((units >> 24) / CYC_SEC);
      r_now_frac  = 24'(units);
    end
  endfunction

  function automatic void reg_write(input int a, input logic [31:0] d);
    case (a)
      A_CH_EN:       r_chen = d[7:0];
      A_FE_CFG:      r_fecfg = d[3:0];
      A_TB_CTRL: begin
        r_tbctrl = d[19:4];
        if (d[7:4] < 4)
          r_tbctrl[7:4] = 4;
        if (d[0])
          r_load = 1;
      end
      A_TB_LIMIT:    r_tblimit = d[30:0];
      A_TB_COMP:     r_tbcomp = d[25:0];
      A_COINC_WIN:   r_win = d[15:0];
      A_COINC_CTRL:  r_all = d[0];
      A_RO_CFG:      r_rocfg = {8'b0, d[23:16], 7'b0, d[8:0]};
      A_MERGED:      r_merged = d;
      A_LINK_IN:     r_linkin = d;
      A_ACCEPTED:    r_acc = d;
      A_HDR_LOST:    r_lost = d;
      A_CAPTURES:    r_capt = d;
      A_TRUNC:       r_trunc = d;
      A_TB_JUMPS:    r_jumps = d;
      A_TB_SNAPS:    r_snaps = d;
      default: begin
        if (a >= A_CH_CFG && a < A_CH_CFG + 32)
          r_chcfg[(a - A_CH_CFG) / 4] = {8'b0, d[23:16], 4'b0, d[11:0]};
        else if (a >= A_QIN && a < A_QIN + 32)
          r_qin[(a - A_QIN) / 4] = d;
        else if (a >= A_DROP && a < A_DROP + 32)
          r_drop[(a - A_DROP) / 4] = d;
      end
    endcase
  endfunction

  // ==========================================================================
  // Core-domain reset of the emulation
  // ==========================================================================
  function automatic void core_clear();
    r_chen      = 0;
    r_fecfg     = 6;
    r_tbctrl    = 16'h8A64;
    r_load      = 0;
    r_tblimit   = 31'h01000000;
    r_tbcomp    = 26'h3A00000;
    r_win       = 16'h0100;
    r_all       = 0;
    r_rocfg     = 32'h00100010;
    r_merged    = 0;
    r_linkin    = 0;
    r_acc       = 0;
    r_lost      = 0;
    r_capt      = 0;
    r_trunc     = 0;
    r_jumps     = 0;
    r_snaps     = 0;
    r_now_sec   = 0;
    r_now_frac  = 0;
    r_now_known = 1;
    tb_free     = !g_nt_valid;
    for (int c = 0; c < 8; c++) begin
      r_chcfg[c]     = 32'h00040100;
      r_qin[c]       = 0;
      r_drop[c]      = 0;
      fe_b[c]        = 0;
      fe_cnt[c]      = 0;
      fe_first[c]    = 1;
      fe_pv[c]       = 0;
      fe_py1[c]      = 0;
      wcnt[c]        = 0;
      since[c]       = 0;
      restart_pos[c] = 0;
      en_change[c]   = cyc;
      mq[c].delete();
      for (int i = 0; i < 256; i++) begin
        en_hist[c][i] = 0;
        wrec_ok[c][i] = 0;
        evp_ok[c][i]  = 0;
        arr_ok[c][i]  = 0;
      end
      for (int i = 0; i < RING_HIST; i++)
        ring_tag[c][i] = -1;
    end
    for (int i = 0; i < 8; i++)
      lo_exp_ok[i] = 0;
    for (int i = 0; i < DEPTH; i++) begin
      ls_valid[i] = 0;
      ls_acc[i]   = 0;
      ls_pend[i]  = 0;
      ls_age[i]   = 0;
      rs_valid[i] = 0;
      rs_age[i]   = 0;
    end
    tie_ptr   = 0;
    ls_wp     = 0;
    rs_wp     = 0;
    acq.delete();
    fifo_ev.delete();
    fifo_at.delete();
    cap_q.delete();
    h1_cycle  = -10;
    ro_idle   = 1;
    hb_cycle  = -10;
    p_state   = 0;
    p_words.delete();
    c_r1      = 0;
    c_r2      = 0;
    c_ack     = 0;
    c_ok1     = 0;
    c_ok2     = 0;
    track_ok  = 0;
    lo_l_valid = 0;
    tot_acc   = 0;
    tot_lost  = 0;
    tot_capt  = 0;
  endfunction

  // ==========================================================================
  // Front ends
  // ==========================================================================
  function automatic void fe_step(input int k);
    bit          en;
    bit          en_prev;
    bit          valid;
    int          s0;
    int          s1;
    int          thr;
    int          hold;
    int          shift;
    int          m;
    int          y0;
    int          y1;
    int          d;
    bit          cross_a;
    bit          cross_b;
    bit          acc;
    bit          holdnz;
    int          ya;
    int          yb;
    int          fine;
    int          t;
    event_t      e;

    valid = word_v[k & 255];
    for (int c = 0; c < 8; c++) begin
      en      = r_chen[c];
      en_prev = en_hist[c][(k - 1) & 255];
      en_hist[c][k & 255] = en;
      wrec_ok[c][k & 255] = 0;
      evp_ok[c][k & 255]  = 0;
      if (en != en_prev)
        en_change[c] = k;

      if (!en) begin
        fe_b[c]     = 0;
        fe_cnt[c]   = 0;
        fe_first[c] = 1;
        fe_pv[c]    = 0;
        fe_py1[c]   = 0;
        since[c]    = 0;
      end else begin
        if (!en_prev)
          restart_pos[c] = wcnt[c];
        s0     = word_s0[c][k & 255];
        s1     = word_s1[c][k & 255];
        thr    = int'(r_chcfg[c][11:0]);
        hold   = int'(r_chcfg[c][23:16]);
        shift  = int'(r_fecfg);
        holdnz = fe_cnt[c] != 0;
        acc    = 0;
        if (valid) begin
          m  = (s0 + s1) << 7;
          y0 = s0 - int'(fe_b[c][19:8]);
          y1 = s1 - int'(fe_b[c][19:8]);
          if (fe_first[c]) begin
            fe_b[c]     = 20'(m);
            fe_first[c] = 0;
          end else begin
            cross_a = fe_pv[c] && fe_py1[c] < thr && thr <= y0;
            cross_b = y0 < thr && thr <= y1;
            if ((cross_a || cross_b) && fe_cnt[c] == 0) begin
              acc       = 1;
              fe_cnt[c] = hold;
              ya        = cross_a ? fe_py1[c] : y0;
              yb        = cross_a ? y0 : y1;
              fine      = (16 * (thr - ya)) / (yb - ya);
              if (fine > 15)
                fine = 15;
              e.id      = next_id;
              next_id++;
              e.ch      = 3'(c);
              e.t       = k;
              e.n       = cross_a ? k - 1 : k;
              e.sub     = {cross_a, 4'(fine)};
              e.amp     = 12'(yb);
              e.pos     = 0;
              e.stamp   = 8'(ccnt_hist[e.n & 255]);
              e.c       = 0;
              e.sec     = 0;
              e.timed   = 0;
              e.ntrue   = 0;
              evp[c][k & 255]    = e;
              evp_ok[c][k & 255] = 1;
            end else if (fe_cnt[c] != 0) begin
              fe_cnt[c] = fe_cnt[c] - 1;
            end
            if (!holdnz && !acc) begin
              d = (m - int'(fe_b[c])) >>> shift;
              fe_b[c] = 20'(int'(fe_b[c]) + d);
            end
          end
          fe_py1[c] = y1;
          fe_pv[c]  = 1;
        end else begin
          fe_pv[c] = 0;
        end
        wrec[c][k & 255]    = {5'b0, holdnz, acc, valid, 12'(s1), 12'(s0)};
        wrec_ok[c][k & 255] = 1;
      end

      // ring write of word k-2
      t = k - 2;
      if (en && en_hist[c][(k - 1) & 255] && en_hist[c][t & 255] && wrec_ok[c][t & 255]) begin
        ring_word[c][wcnt[c] % RING_HIST] = wrec[c][t & 255];
        ring_tag[c][wcnt[c] % RING_HIST]  = wcnt[c];
        if (evp_ok[c][t & 255])
          evp[c][t & 255].pos = 24'(wcnt[c]);
        wcnt[c]  = wcnt[c] + 1;
        if (since[c] < 511)
          since[c] = since[c] + 1;
      end

      // survival of the event of word k-5
      t = k - 5;
      arr_ok[c][(k + 2) & 255] = 0;
      if (evp_ok[c][t & 255]) begin
        bit alive;
        alive = 1;
        for (int i = 1; i <= 5; i++)
          if (!en_hist[c][(t + i) & 255])
            alive = 0;
        if (alive) begin
          arr[c][(k + 2) & 255]    = evp[c][t & 255];
          arr_ok[c][(k + 2) & 255] = 1;
        end
        evp_ok[c][t & 255] = 0;
      end
    end
  endfunction

  // ==========================================================================
  // Merge
  // ==========================================================================
  function automatic bit precedes(input event_t a, input event_t b);
    logic [7:0] d;
    d = a.stamp - b.stamp;
    if (d >= 128)
      return 1;
    return d == 0 && a.sub < b.sub;
  endfunction

  function automatic void merge_step(input int k);
    int     size0 [8];
    int     best;
    int     c;
    event_t e;
    bit     tie;

    for (int i = 0; i < 8; i++)
      size0[i] = mq[i].size();

    // winner among the heads
    best = -1;
    for (int i = 0; i < 8; i++)
      if (size0[i] > 0 && (best < 0 || precedes(mq[i][0], mq[best][0])))
        best = i;
    if (best >= 0 && stepping == 2) begin
      tie = 0;
      for (int i = 0; i < 8; i++)
        if (i != best && size0[i] > 0 && !precedes(mq[best][0], mq[i][0]))
          tie = 1;
      if (tie) begin
        for (int j = 1; j <= 8; j++) begin
          c = (tie_ptr + j) % 8;
          if (size0[c] > 0 && !precedes(mq[best][0], mq[c][0]) && !precedes(mq[c][0], mq[best][0])) begin
            best = c;
            break;
          end
        end
        tie_ptr = best;
      end
    end
    lo_exp_ok[(k + 2) & 7] = 0;
    if (best >= 0) begin
      e = mq[best].pop_front();
      lo_exp[(k + 2) & 7]    = e;
      lo_exp_ok[(k + 2) & 7] = 1;
      inc_merged++;
    end

    // arrivals
    for (int i = 0; i < 8; i++) begin
      if (arr_ok[i][k & 255]) begin
        inc_qin[i]++;
        if (size0[i] >= 4)
          inc_drop[i]++;
        else
          mq[i].push_back(arr[i][k & 255]);
        arr_ok[i][k & 255] = 0;
      end
    end
  endfunction

  // ==========================================================================
  // Time checks
  // ==========================================================================
  function automatic real nt_at(input real tau);
    for (int i = seg_tau.size() - 1; i >= 0; i--)
      if (seg_tau[i] <= tau)
        return real'(seg_nt[i]) + (tau - seg_tau[i]) / 16.0;
    return real'(seg_nt[0]) + (tau - seg_tau[0]) / 16.0;
  endfunction

  // Network time is counted in cycles from second nt_sec_base, because
  // seconds near 2^40 overflow a longint of cycles.
  function automatic longint net_lin_base();
    return ((nt_sec_base & 64'hFFFFFFF) * CYC_SEC) & 64'hFFFFFFF;
  endfunction

  function automatic longint signed36(input longint v);
    v = v & MASK36;
    if (v >= 64'h8_0000_0000)
      v = v - 64'h10_0000_0000;
    return v;
  endfunction

  function automatic void check_event_time(inout event_t e);
    longint want;
    longint diff;
    real    ntv;
    longint whole;
    longint sec_true;
    longint cyc_true;

    // free-running timebase from reset
    if (tb_free) begin
      want = (longint'(ccnt_hist[e.n & 255]) * 192 + 6 * e.sub) & MASK36;
      expect_eq($sformatf("C of event %0d (free-running time)", e.id), e.c, want);
      expect_eq($sformatf("sec of event %0d (free-running time)", e.id), e.sec, 0);
    end

    // nominal increment from an anchor event
    if (track_on) begin
      if (!track_ok) begin
        track_ok   = 1;
        track_base = (longint'(e.c) - 6 * e.sub) & MASK36;
        track_n    = e.n;
      end else begin
        want = (track_base + longint'(int'(e.n) - track_n) * 192 + 6 * e.sub) & MASK36;
        expect_eq($sformatf("C of event %0d (nominal increment)", e.id), e.c, want);
      end
    end

    // C4 against true network time
    if (c4_on && int'(e.n) >= c4_from) begin
      ntv   = nt_at(edge_hist[e.n & 255]);
      whole = longint'(ntv * 256.0) + (net_lin_base() << 8);
      want  = (whole + 6 * e.sub) & MASK36;
      diff  = signed36(longint'(e.c) - want);
      if (diff > TIME_TOL || diff < -TIME_TOL)
        fail($sformatf("C4 event %0d ch %0d time 0x%0h is %0d/256 cycle from network time 0x%0h",
                       e.id, e.ch, e.c, diff, want));
      sec_true = nt_sec_base + longint'(ntv) / CYC_SEC;
      cyc_true = longint'(ntv) % CYC_SEC;
      if (cyc_true > 2 && cyc_true < CYC_SEC - 3)
        expect_eq($sformatf("sec[12:0] of event %0d", e.id), e.sec, sec_true & 64'h1FFF);
      e.timed = 1;
      e.ntrue = longint'(ntv);
    end
  endfunction

  // ==========================================================================
  // Coincidence, accept queue, header FIFO and readout start
  // ==========================================================================
  function automatic bit match36(input logic [35:0] a, input logic [35:0] b, input logic [15:0] win);
    longint d;
    d = signed36(longint'(a) - longint'(b));
    return d >= -longint'(win) && d <= longint'(win);
  endfunction

  function automatic void backend_step(input int m);
    bit          lv;
    event_t      l;
    bit          rv;
    logic [35:0] rc;
    logic [15:0] win;
    int          oldest;
    int          aq_start;
    bit          acc_l;
    int          marks;
    int          moved;
    int          stored;
    bit          take;
    int          idx;
    capture_t    cp;

    lv  = lo_l_valid;
    l   = lo_l_ev;
    rv  = li_v_hist[(m - 1) & 255] && cint_hist[(m - 1) & 255];
    rc  = li_d_hist[(m - 1) & 255][35:0];
    win = win_hist[m & 255];

    // oldest pending entry at the start of m
    oldest = -1;
    for (int i = 0; i < DEPTH; i++) begin
      idx = (ls_wp + i) % DEPTH;
      if (ls_valid[idx] && ls_pend[idx]) begin
        oldest = idx;
        break;
      end
    end
    aq_start = acq.size();

    // step 1, the local event
    acc_l = 0;
    if (lv) begin
      if (all_hist[m & 255])
        acc_l = 1;
      if (rv && match36(l.c, rc, win))
        acc_l = 1;
      for (int i = 0; i < DEPTH; i++)
        if (rs_valid[i] && rs_age[i] < 2 && match36(l.c, rs_c[i], win))
          acc_l = 1;
    end

    // step 2, the remote primitive
    marks = 0;
    if (rv) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (ls_valid[i] && ls_age[i] < 2 && !ls_acc[i] && match36(ls_ev[i].c, rc, win)) begin
          ls_acc[i]  = 1;
          ls_pend[i] = 1;
          accepted_id[int'(ls_ev[i].id)] = 1;
          marks++;
        end
      end
    end
    r_acc   = r_acc + 32'(marks) + 32'(acc_l);
    tot_acc = tot_acc + marks + int'(acc_l);
    if (acc_l)
      accepted_id[int'(l.id)] = 1;

    // header writer
    stored = 0;
    foreach (fifo_at[i])
      if (fifo_at[i] <= m)
        stored++;
    take = acq.size() > 0 && stored < 128 && h1_cycle != m;

    // readout start and header removal
    if (trl_hist[m & 255])
      ro_idle = 1;
    if (hb_cycle == m) begin
      cp.ev      = fifo_ev.pop_front();
      void'(fifo_at.pop_front());
      cp.pre     = r_rocfg_at(m, 0);
      cp.len     = r_rocfg_at(m, 1);
      // a disabled channel has nothing readable, as if it restarted at infinity
      cp.restart = en_hist[cp.ev.ch][m & 255] ? restart_pos[cp.ev.ch] : 32'h7FFFFFFF;
      cp.hb      = m;
      cap_q.push_back(cp);
    end else if (ro_idle && stored > 0) begin
      ro_idle  = 0;
      hb_cycle = m + 2;
    end
    if (take) begin
      fifo_ev.push_back(acq.pop_front());
      fifo_at.push_back(m + 2);
      h1_cycle = m + 1;
    end

    // step 4, move to the accept queue
    moved = -1;
    if (oldest >= 0 && aq_start < 4) begin
      moved = oldest;
      acq.push_back(ls_ev[oldest]);
      ls_pend[oldest] = 0;
    end

    // aging
    if ((ccnt_hist[m & 255] & 32'h7FFF) == 32'h7FFF) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (ls_age[i] < 2)
          ls_age[i]++;
        if (rs_age[i] < 2)
          rs_age[i]++;
      end
    end

    // steps 3 and 5, store writes and lost headers
    if (lv) begin
      if (ls_valid[ls_wp] && ls_pend[ls_wp] && ls_wp != moved) begin
        r_lost   = r_lost + 1;
        tot_lost = tot_lost + 1;
      end
      ls_valid[ls_wp] = 1;
      ls_acc[ls_wp]   = acc_l;
      ls_pend[ls_wp]  = acc_l;
      ls_age[ls_wp]   = 0;
      ls_ev[ls_wp]    = l;
      ls_wp = (ls_wp + 1) % DEPTH;
    end
    if (rv) begin
      rs_valid[rs_wp] = 1;
      rs_age[rs_wp]   = 0;
      rs_c[rs_wp]     = rc;
      rs_wp = (rs_wp + 1) % DEPTH;
    end
  endfunction

  function automatic int r_rocfg_at(input int m, input bit len);
    logic [31:0] v;
    v = rocfg_hist[m & 255];
    if (!len)
      return int'(v[8:0]);
    return v[23:16] == 0 ? 1 : int'(v[23:16]);
  endfunction

  // ==========================================================================
  // Readout stream
  // ==========================================================================
  function automatic longint hdr_lin(input logic [39:0] sec, input logic [27:0] cy);
    return ((longint'(sec & 40'hFFFFFFF) * CYC_SEC) + longint'(cy)) & 64'hFFFFFFF;
  endfunction

  function automatic void check_capture(input int k, input logic [63:0] trailer);
    event_t e;
    int     c;
    int     a;
    int     nw;
    bit     any_zero;
    bit     relaxed;
    logic [31:0] w;
    logic [31:0] hist;

    e  = p_cap.ev;
    c  = int'(e.ch);
    nw = p_words.size();
    expect_eq("trailer channel", trailer[62:60], e.ch);
    expect_eq("trailer N", trailer[59:52], 8'(p_cap.len));
    expect_eq("trailer zero field", trailer[51:24], 0);
    expect_eq("trailer pos", trailer[23:0], e.pos);
    expect_eq("data words of a capture", nw, p_cap.len);

    relaxed  = en_change[c] >= int'(p_cap.hb) - 2;
    any_zero = 0;
    for (int j = 0; j < 2 * nw; j++) begin
      w = j[0] ? p_words[j / 2][63:32] : p_words[j / 2][31:0];
      a = int'(e.pos) - int'(p_cap.pre) + j;
      if (w == 0) begin
        any_zero = 1;
        if (!relaxed && a >= int'(p_cap.restart) && wcnt[c] - 1 - a < 511)
          fail($sformatf("capture of event %0d ch %0d: ring position %0d sent as invalid but was readable (restart %0d, written %0d, header removed in cycle %0d)",
                         e.id, c, a, p_cap.restart, wcnt[c], p_cap.hb));
      end else begin
        if (a < int'(p_cap.restart) && !relaxed)
          fail($sformatf("C5 capture of event %0d: ring position %0d lies before the restart at %0d but was sent",
                         e.id, a, p_cap.restart));
        if (a < 0 || ring_tag[c][a % RING_HIST] != a)
          fail($sformatf("capture of event %0d: ring position %0d sent but not in the ring", e.id, a));
        hist = ring_word[c][a % RING_HIST];
        if (w != hist)
          fail($sformatf("capture of event %0d ch %0d: ring position %0d is 0x%08h, driven 0x%08h",
                         e.id, c, a, w, hist));
      end
    end
    if (trace)
      $display("capture of event %0d ch %0d pos %0d pre %0d len %0d restart %0d wcnt %0d relaxed %0d truncated %0d",
               e.id, c, e.pos, p_cap.pre, p_cap.len, p_cap.restart, wcnt[c], relaxed, any_zero);
    expect_eq($sformatf("truncation flag of event %0d", e.id), trailer[63], any_zero);
    trunc_id[int'(e.id)] = trailer[63];
    tot_capt++;
  endfunction

  // C3 header fields against the primitive of the same event
  function automatic void check_header(input logic [63:0] h0, input logic [63:0] h1);
    event_t      e;
    logic [39:0] sec;
    logic [27:0] cy;
    logic [15:0] fr;
    longint      cw;
    longint      total;

    e   = p_cap.ev;
    sec = h0[63:24];
    cy  = {h0[23:0], h1[63:60]};
    fr  = h1[59:44];
    expect_eq($sformatf("C3 header sub of event %0d", e.id), h1[43:39], e.sub);
    expect_eq($sformatf("C3 header channel of event %0d", e.id), h1[38:36], e.ch);
    expect_eq($sformatf("C3 header amp of event %0d", e.id), h1[35:24], e.amp);
    expect_eq($sformatf("C3 header pos of event %0d", e.id), h1[23:0], e.pos);
    if (cy >= CYC_SEC)
      fail($sformatf("C3 header cycles %0d out of range", cy));
    cw = (((hdr_lin(sec, cy) << 8) | longint'(fr[15:8])) + 6 * e.sub) & MASK36;
    expect_eq($sformatf("C3 header time as C against the primitive of event %0d", e.id), cw, e.c);
    expect_eq($sformatf("C3 header sec[12:0] against the primitive of event %0d", e.id), sec[12:0], e.sec);
    if (tb_free)
      expect_eq("header sec (free-running time)", sec, 0);
    if (e.timed) begin
      total = (longint'(sec) - nt_sec_base) * CYC_SEC + longint'(cy);
      if (total - longint'(e.ntrue) > 1 || longint'(e.ntrue) - total > 1)
        fail($sformatf("C4 header time of event %0d is %0d cycles from network time", e.id, total - longint'(e.ntrue)));
    end
    hdr_sec_seen[longint'(sec)] = 1;
  endfunction

  function automatic void ro_observe(input int k);
    bit new_word;

    // stream protocol
    if (ro_v_prev && !ro_r_prev) begin
      if (!ro_valid)
        fail("ro_valid fell without ro_ready");
      if (ro_data != ro_d_prev || ro_last != ro_l_prev)
        fail("ro_data changed while stalled");
    end
    new_word = ro_valid && !(ro_v_prev && !ro_r_prev);
    trl_hist[k & 255] = new_word && ro_last;
    if (new_word && ro_last) begin
      r_capt = r_capt + 1;
      if (ro_data[63])
        r_trunc = r_trunc + 1;
    end

    // words taken by the sink
    if (trace && ro_valid && ro_ready_cur)
      $display("%0.1f ns cycle %0d ro word 0x%016h last %0d", now_ns(), k, ro_data, ro_last);
    if (ro_valid && ro_ready_cur) begin
      case (p_state)
        0: begin
          if (ro_last)
            fail("ro_last on a header word");
          if (cap_q.size() == 0)
            fail("capture started with no header expected");
          p_cap = cap_q.pop_front();
          p_words.delete();
          p_words.push_back(ro_data);
          p_state = 1;
        end
        1: begin
          if (ro_last)
            fail("ro_last on a header word");
          check_header(p_words[0], ro_data);
          p_words.delete();
          p_state = 2;
        end
        default: begin
          if (ro_last) begin
            check_capture(k, ro_data);
            p_words.delete();
            p_state = 0;
          end else begin
            p_words.push_back(ro_data);
            if (p_words.size() > 256)
              fail("capture longer than 255 data words");
          end
        end
      endcase
    end
    ro_v_prev = ro_valid;
    ro_r_prev = ro_ready_cur;
    ro_d_prev = ro_data;
    ro_l_prev = ro_last;
  endfunction

  // ==========================================================================
  // Sample generation
  // ==========================================================================
  function automatic int clip(input int v);
    if (v > 4095)
      return 4095;
    if (v < 1)
      return 1;
    return v;
  endfunction

  function automatic longint plan_key(input int c, input int idx);
    return (longint'(idx) << 3) | longint'(c);
  endfunction

  // Peak at sample index idx: even puts the crossing in pair A, odd in pair B.
  function automatic void add_pulse(input int c, input int idx, input int amp, input int pre, input bit short_tail);
    int b;
    b = ch_base[c];
    plan[plan_key(c, idx - 1)] = clip(b + pre);
    plan[plan_key(c, idx)]     = clip(b + amp);
    plan[plan_key(c, idx + 1)] = clip(b + amp / 2);
    if (!short_tail) begin
      plan[plan_key(c, idx + 2)] = clip(b + amp / 4);
      plan[plan_key(c, idx + 3)] = clip(b + amp / 8);
      plan[plan_key(c, idx + 4)] = clip(b + amp / 16);
    end
  endfunction

  function automatic int gen_sample(input int c, input int idx);
    int v;
    int b;
    longint key;
    key = plan_key(c, idx);
    if (plan.exists(key)) begin
      v = plan[key];
      plan.delete(key);
      return v;
    end
    b = ch_base[c];
    case (ch_mode[c])
      M_FLAT:  v = b;
      M_DENSE: v = idx[0] ? b + 700 + urange(0, 2000) : b + urange(0, 40);
      default: v = b + urange(-noise_amp, noise_amp);
    endcase
    return clip(v);
  endfunction

  function automatic void gen_word(input int k);
    int amp;
    int idx;
    word_v[k & 255] = !(urange(0, 999) < valid_drop);
    for (int c = 0; c < 8; c++) begin
      if (ch_mode[c] == M_PULSES && !plan.exists(plan_key(c, 2 * k)) && !plan.exists(plan_key(c, 2 * k + 1))
          && !plan.exists(plan_key(c, 2 * k + 2)) && urange(0, 999) < ch_rate[c]) begin
        amp = urange(150, 3000);
        idx = 2 * k + 1 + urange(0, 1);
        add_pulse(c, idx, amp, urange(-10, 200), 0);
      end
      word_s0[c][k & 255] = 12'(gen_sample(c, 2 * k));
      word_s1[c][k & 255] = 12'(gen_sample(c, 2 * k + 1));
    end
  endfunction

  // Peak of a pulse on a flat channel in word k, the crossing in pair A or B.
  function automatic void schedule_pulse(input int c, input int k, input bit pair_a, input int amp);
    add_pulse(c, pair_a ? 2 * k : 2 * k + 1, amp, 0, 1);
  endfunction

  // ==========================================================================
  // Core domain
  // ==========================================================================
  logic [191:0] g_smp_data;
  bit           g_smp_valid;
  bit           g_ro_ready;
  logic [63:0]  g_li_data;
  bit           g_li_valid;
  bit           g_core_rst_n;

  function automatic void core_step();
    int          k;
    bit          exec;
    bit          ok;
    logic [31:0] rv;
    logic [31:0] rm;
    bit          wr_pending;
    int          wr_addr;
    logic [31:0] wr_data;
    event_t      e;
    bit          nr1;
    bit          nr2;
    bit          nack;
    bit          nok1;
    bit          nok2;
    int          nk;
    logic [35:0] cr;

    k = cyc;
    if (k >= 0) begin
      if (!cint_hist[k & 255]) begin

        // outputs while the core domain is in reset
        if (ro_valid || link_out_valid)
          fail("ro_valid or link_out_valid high while the core domain is in reset");
        if (cint_hist[(k - 2) & 255] == 0 && trim_word != 20'h80000)
          fail("trim_word is not 0x80000 in core reset");
        core_clear();
        trl_hist[k & 255] = 0;
        ro_v_prev = 0;
        ro_r_prev = 1;
      end else begin

        // link output
        if (link_out_valid != lo_exp_ok[k & 7])
          fail($sformatf("link_out_valid is %0d, expected %0d", link_out_valid, lo_exp_ok[k & 7]));
        lo_l_valid = 0;
        if (link_out_valid) begin
          e = lo_exp[k & 7];
          expect_eq($sformatf("link_out channel of event %0d", e.id), link_out_data[38:36], e.ch);
          expect_eq($sformatf("link_out amp of event %0d (ch %0d)", e.id, e.ch), link_out_data[50:39], e.amp);
          e.c   = link_out_data[35:0];
          e.sec = link_out_data[63:51];
          check_event_time(e);
          lo_l_valid = 1;
          lo_l_ev    = e;
          last_lo[e.ch]       = e;
          last_lo_cycle[e.ch] = k;
          last_any_lo = e;
          last_any_ok = 1;
          lo_total++;
          if (lat_on) begin
            if (k - int'(e.t) > lat_max)
              lat_max = k - int'(e.t);
            if (e.sub[4])
              lat_pair_a++;
            else
              lat_pair_b++;
          end
        end
        if (rate_on) begin
          rate_cycles++;
          if (link_out_valid)
            rate_events++;
        end

        // readout and the back end one cycle behind
        ro_observe(k);
        if (cint_hist[(k - 1) & 255])
          backend_step(k - 1);

        // register access
        ok   = c_ok2;
        exec = ok && c_r2 != c_ack;
        wr_pending = 0;
        if (exec) begin
          if (trace)
            $display("%0.1f ns cycle %0d executes %s of 0x%03h data 0x%08h", now_ns(), k,
                     f_write ? "write" : "read", f_addr, f_wdata);
          exec_count++;
          if (f_write) begin
            wr_pending = 1;
            wr_addr    = f_addr;
            wr_data    = f_wdata;
          end else begin
            reg_read(f_addr, rv, rm);
            c_rdata = rv;
            c_rmask = rm;
          end
        end
        win_hist[k & 255]   = r_win;
        all_hist[k & 255]   = r_all;
        rocfg_hist[k & 255] = r_rocfg;

        // front ends and merge
        inc_merged = 0;
        for (int c = 0; c < 8; c++) begin
          inc_qin[c]  = 0;
          inc_drop[c] = 0;
        end
        fe_step(k);
        merge_step(k);
        if (wr_pending)
          reg_write(wr_addr, wr_data);
        r_merged = r_merged + 32'(inc_merged);
        for (int c = 0; c < 8; c++) begin
          r_qin[c]  = r_qin[c] + 32'(inc_qin[c]);
          r_drop[c] = r_drop[c] + 32'(inc_drop[c]);
        end
        if (li_v_hist[(k - 1) & 255] && cint_hist[(k - 1) & 255])
          r_linkin = r_linkin + 1;

        // handshake registers
        nack = !ok ? 0 : (exec ? c_r2 : c_ack);
        nr1  = f_req & ok;
        nr2  = c_r1;
        nok1 = fab_int_n;
        nok2 = c_ok1;
        c_ack = nack;
        c_r1  = nr1;
        c_r2  = nr2;
        c_ok1 = nok1;
        c_ok2 = nok2;
      end
    end

    // next cycle: reset emulation
    nk = k + 1;
    g_core_rst_n = !core_rst_req;
    if (core_port_prev)
      core_rel = core_rel + 1;
    if (!g_core_rst_n) begin
      core_rel = 0;
      cint_hist[nk & 255] = 0;
    end else begin
      cint_hist[nk & 255] = core_rel >= 10;
    end
    core_port_prev = g_core_rst_n;
    core_int_n = cint_hist[nk & 255];
    if (!core_int_n) begin
      c_ack = 0;
      c_r1  = 0;
      c_r2  = 0;
      c_ok1 = 0;
      c_ok2 = 0;
    end
    if (cint_hist[nk & 255] && k >= 0 && cint_hist[k & 255])
      ccount = ccount + 1;
    else
      ccount = 0;
    ccnt_hist[nk & 255] = ccount;
    edge_hist[nk & 255] = now_ns();
    if (!g_nt_valid && !cint_hist[nk & 255])
      tb_free = 1;
    if (g_nt_valid)
      tb_free = 0;

    // next cycle: stimulus
    gen_word(nk);
    for (int c = 0; c < 8; c++) begin
      g_smp_data[24 * c +: 12]      = word_s0[c][nk & 255];
      g_smp_data[24 * c + 12 +: 12] = word_s1[c][nk & 255];
    end
    g_smp_valid = word_v[nk & 255];
    case (ro_mode)
      0:       g_ro_ready = 1;
      1:       g_ro_ready = urange(0, 99) < ro_prob;
      default: g_ro_ready = 0;
    endcase
    g_li_valid = 0;
    g_li_data  = 0;
    if (li_plan.exists(nk)) begin
      g_li_valid = 1;
      g_li_data  = li_plan[nk];
      li_plan.delete(nk);
    end else if (li_mode == 1) begin
      g_li_valid = 1;
      cr = last_any_ok ? 36'(longint'(last_any_lo.c) + 64'h8_0000_0000) : 36'h8_0000_0000;
      g_li_data = {13'h0, 12'h0, 3'h0, cr};
    end else if (li_mode == 2 && last_any_ok && urange(0, 99) < li_prob) begin
      g_li_valid = 1;
      cr = 36'(longint'(last_any_lo.c) + longint'(urange(-2 * int'(r_win), 2 * int'(r_win))));
      g_li_data = {13'(rnd()), 12'(rnd()), 3'(rnd()), cr};
    end
    li_v_hist[nk & 255] = g_li_valid;
    li_d_hist[nk & 255] = g_li_data;
    ro_ready_cur = g_ro_ready;
    cyc = nk;
  endfunction

  always @(posedge core_clk) begin
    core_step();
    smp_data      <= g_smp_data;
    smp_valid     <= g_smp_valid;
    ro_ready      <= g_ro_ready;
    link_in_data  <= g_li_data;
    link_in_valid <= g_li_valid;
    core_rst_n    <= g_core_rst_n;
    -> core_tick;
  end

  // ==========================================================================
  // Network domain
  // ==========================================================================
  always @(posedge net_clk) begin
    longint v;
    bit     port;

    port = !net_rst_req;
    if (net_port_prev)
      net_rel = net_rel + 1;
    if (!port)
      net_rel = 0;
    net_port_prev = port;
    net_int_n = port && net_rel >= 10;

    v = nt_gen;
    if (nt_step_req != 0) begin
      v = v + nt_step_req;
      nt_step_req = 0;
      seg_tau.push_back(now_ns() + 16.0);
      seg_nt.push_back(v);
    end
    nt_gen = v + 1;
    net_edges++;
    if (g_nt_valid && (v & ((64'd1 << snap_k) - 1)) == 0)
      snap_edge = net_edges;
    nt_sec    <= 40'(nt_sec_base + v / CYC_SEC);
    nt_cyc    <= 28'(v % CYC_SEC);
    nt_valid  <= g_nt_valid;
    net_rst_n <= port;
    -> net_tick;
  end

  // ==========================================================================
  // Fabric domain
  // ==========================================================================
  function automatic void fab_step();
    bit          exp_ready;
    bit          exp_resp;
    bit          addr_phase;
    int          a;
    int          nph;
    bit          nfs1;
    bit          nfa1;
    bit          port;
    logic [31:0] v;

    if (fcyc >= 0) begin
      exp_ready = !(f_phase == 1 || f_phase == 4 || f_phase == 5);
      exp_resp  = f_phase == 1 || f_phase == 2;
      if (ahb_hreadyout != exp_ready || ahb_hresp != exp_resp)
        fail($sformatf("AHB response hreadyout %0d hresp %0d, expected %0d %0d (phase %0d)",
                       ahb_hreadyout, ahb_hresp, exp_ready, exp_resp, f_phase));
      if (f_rd_check) begin
        if (((ahb_hrdata ^ f_rd_value) & f_rd_mask) != 0)
          fail($sformatf("AHB read of 0x%03h returned 0x%08h, expected 0x%08h (mask 0x%08h)",
                         f_addr, ahb_hrdata, f_rd_value, f_rd_mask));
        f_rd_check = 0;
      end

      if (fab_int_n) begin
        addr_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
        nph = 0;
        case (f_phase)
          1: nph = 2;
          3: begin
            if (f_write && f_addr == A_SCRATCH)
              f_scratch = ahb_hwdata;
          end
          4: begin
            if (!f_fs2) begin
              f_req = 0;
              nph   = 1;
            end else begin
              f_req   = !f_req;
              f_wdata = ahb_hwdata;
              nph     = 5;
            end
          end
          5: begin
            if (!f_fs2) begin
              f_req = 0;
              nph   = 1;
            end else if (f_fa2 == f_req) begin
              nph = 6;
              f_done++;
              if (!f_write) begin
                f_rd_check = 1;
                f_rd_value = c_rdata;
                f_rd_mask  = c_rmask;
              end
            end else begin
              nph = 5;
            end
          end
          default: nph = 0;
        endcase
        // the request toggle is held at 0 while the core is seen in reset
        if (!f_fs2)
          f_req = 0;
        if (addr_phase && (f_phase == 0 || f_phase == 2 || f_phase == 3 || f_phase == 6)) begin
          a = int'(ahb_haddr);
          if (trace)
            $display("%0.1f ns fabric cycle %0d address phase %s 0x%03h size %0d, core seen %0d",
                     now_ns(), fcyc, ahb_hwrite ? "write" : "read", a, ahb_hsize, f_fs2);
          f_addr  = a;
          f_write = ahb_hwrite;
          if (ahb_hsize != 2 || a[1:0] != 0 || !(core_mapped(a) || fab_mapped(a)) || (core_mapped(a) && !f_fs2)) begin
            nph = 1;
          end else if (fab_mapped(a)) begin
            nph = 3;
            if (!ahb_hwrite) begin
              case (a)
                A_ID:         v = 32'h54535501;
                A_FAB_STATUS: v = {31'b0, f_fs2};
                default:      v = f_scratch;
              endcase
              f_rd_check = 1;
              f_rd_value = v;
              f_rd_mask  = 32'hFFFFFFFF;
            end
          end else begin
            nph = 4;
          end
        end
        f_phase = nph;
      end

      // synchronizers
      nfs1  = core_int_n;
      nfa1  = c_ack & f_fs2;
      f_fs2 = f_fs1;
      f_fs1 = nfs1;
      f_fa2 = f_fa1;
      f_fa1 = nfa1;
    end

    // next cycle: reset emulation
    port = !fab_rst_req;
    if (fab_port_prev)
      fab_rel = fab_rel + 1;
    if (!port)
      fab_rel = 0;
    fab_port_prev = port;
    fab_int_n = port && fab_rel >= 10;
    if (!fab_int_n || fcyc < 0) begin
      cmp_rdata_armed = 0;
      f_phase    = 0;
      f_req      = 0;
      f_fa1      = 0;
      f_fa2      = 0;
      f_fs1      = 0;
      f_fs2      = 0;
      f_scratch  = 0;
      f_rd_check = 0;
    end
    fcyc++;
  endfunction

  always @(posedge fab_clk) begin
    fab_step();
    fab_rst_n <= !fab_rst_req;
    -> fab_tick;
  end

  // ==========================================================================
  // AHB master
  // ==========================================================================
  bit ahb_busy;

  // The master changes its outputs 1 ns after a fabric edge. A process woken
  // by a clock edge may run before or after the clocked logic of that edge,
  // so driving at the edge itself would make the address phase ambiguous.
  task automatic ahb_raw(input bit wr, input int addr, input logic [2:0] size, input logic [31:0] wdata,
                         output logic [31:0] rdata, output bit err, input bit now = 0);
    while (ahb_busy)
      @(posedge fab_clk);
    ahb_busy = 1;
    if (!now)
      @(posedge fab_clk);
    #1ns;
    ahb_hsel   = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = wr;
    ahb_haddr  = 12'(addr);
    ahb_hsize  = size;
    ahb_hready = 1;
    @(posedge fab_clk);
    #1ns;
    ahb_hsel   = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    do
      @(posedge fab_clk);
    while (!ahb_hreadyout);
    rdata = ahb_hrdata;
    err   = ahb_hresp;
    if (!wr && !err && fab_int_n)
      cmp_rdata_armed = 1;
    ahb_busy = 0;
  endtask

  task automatic wr(input int addr, input logic [31:0] d);
    logic [31:0] r;
    bit          err;
    ahb_raw(1, addr, 3'd2, d, r, err);
    if (err)
      fail($sformatf("write of 0x%03h answered ERROR", addr));
  endtask

  task automatic rd(input int addr, output logic [31:0] d);
    bit err;
    ahb_raw(0, addr, 3'd2, 0, d, err);
    if (err)
      fail($sformatf("read of 0x%03h answered ERROR", addr));
  endtask

  task automatic expect_error(input bit w, input int addr, input logic [2:0] size);
    logic [31:0] r;
    bit          err;
    ahb_raw(w, addr, size, 32'hFFFFFFFF, r, err);
    if (!err)
      fail($sformatf("%s of 0x%03h size %0d was not answered ERROR", w ? "write" : "read", addr, size));
  endtask

  task automatic rd_check(input int addr, input logic [31:0] want);
    logic [31:0] d;
    rd(addr, d);
    expect_eq($sformatf("register 0x%03h", addr), d, want);
  endtask

  // ==========================================================================
  // Stimulus and check tasks
  // ==========================================================================
  task automatic cycles(input int n);
    repeat (n)
      @(posedge core_clk);
  endtask

  task automatic set_modes(input int mode, input int rate);
    for (int c = 0; c < 8; c++) begin
      ch_mode[c] = mode;
      ch_rate[c] = rate;
    end
  endtask

  task automatic start_up(input bit with_time, input longint t0);
    g_nt_valid  = with_time;
    nt_gen      = t0;
    seg_tau.delete();
    seg_nt.delete();
    seg_tau.push_back(17.0);
    seg_nt.push_back(t0);
    repeat (5)
      @(posedge fab_clk);
    fab_rst_req = 0;
    repeat (3)
      @(posedge net_clk);
    net_rst_req = 0;
    cycles(4);
    core_rst_req = 0;
    wait_core_ready();
  endtask

  task automatic wait_core_ready();
    int n;
    n = 0;
    while (!(f_fs2 && c_ok2 && fab_int_n && core_int_n)) begin
      @(posedge fab_clk);
      n++;
      if (n > 200)
        fail("domains did not come out of reset");
    end
    repeat (2)
      @(posedge fab_clk);
  endtask

  task automatic set_holdoff(input int c, input int h);
    wr(A_CH_CFG + 4 * c, {8'b0, 8'(h), 4'b0, r_chcfg[c][11:0]});
  endtask

  task automatic wait_lock(input int max_us);
    logic [31:0] d;
    real         t_end;
    t_end = now_ns() + max_us * 1000.0;
    do begin
      cycles(50);
      rd(A_TB_STATUS, d);
      if (now_ns() > t_end)
        fail("timebase did not lock");
    end while (!d[0]);
    rd(A_TB_STATUS, d);
    if (!d[0])
      fail("timebase lost lock right after locking");
  endtask

  task automatic c4_start();
    c4_on   = 1;
    c4_from = cyc;
  endtask

  task automatic drain();
    real t_end;
    set_modes(M_QUIET, 0);
    li_mode = 0;
    ro_mode = 0;
    t_end = now_ns() + 600000.0;
    cycles(30);
    while (1) begin
      bit busy;
      busy = acq.size() != 0 || fifo_ev.size() != 0 || cap_q.size() != 0 || p_state != 0 || !ro_idle;
      for (int c = 0; c < 8; c++)
        if (mq[c].size() != 0)
          busy = 1;
      for (int i = 0; i < DEPTH; i++)
        if (ls_valid[i] && ls_pend[i])
          busy = 1;
      if (!busy)
        break;
      if (now_ns() > t_end)
        fail($sformatf("design did not drain (accept queue %0d, FIFO %0d, captures due %0d, stream state %0d, idle %0d)",
                       acq.size(), fifo_ev.size(), cap_q.size(), p_state, ro_idle));
      cycles(10);
    end
    cycles(60);
  endtask

  task automatic read_counters();
    logic [31:0] d;
    for (int c = 0; c < 8; c++) begin
      rd(A_QIN + 4 * c, d);
      rd(A_DROP + 4 * c, d);
    end
    for (int a = A_MERGED; a <= A_TB_SNAPS; a += 4)
      rd(a, d);
  endtask

  task automatic finish_run();
    drain();
    read_counters();

    // C6 every acceptance is either captured or counted lost
    if (tot_acc != tot_capt + tot_lost)
      fail($sformatf("C6 accepted %0d, captured %0d, lost %0d", tot_acc, tot_capt, tot_lost));
    $display("run %s: %0d events on link_out, %0d accepted, %0d captures, %0d headers lost, %0d accesses",
             test_name, lo_total, tot_acc, tot_capt, tot_lost, exec_count + f_done);
    passed = 1;
    $finish;
  endtask

  // Event of channel c from crossing word t, once it has left on link_out.
  task automatic event_at(input int c, input int t, output event_t e);
    int n;
    n = 0;
    while (!(last_lo_cycle[c] >= 0 && int'(last_lo[c].t) >= t)) begin
      cycles(1);
      n++;
      if (n > 200)
        fail($sformatf("no event from channel %0d for word %0d", c, t));
    end
    e = last_lo[c];
    if (int'(e.t) != t)
      fail($sformatf("event of channel %0d came from word %0d, expected %0d", c, e.t, t));
  endtask

  function automatic logic [63:0] remote_word(input logic [35:0] c);
    return {13'h0, 12'h123, 3'h5, c};
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_workload();
    real rate_all;
    real rate_one;
    start_up(1, 64'd1000 * CYC_SEC + 5_000_000);
    for (int c = 0; c < 8; c++)
      set_holdoff(c, 0);
    wr(A_COINC_CTRL, 1);
    ro_mode = 1;
    ro_prob = 95;
    li_mode = 2;
    li_prob = 30;
    set_modes(M_PULSES, 60);
    wr(A_CH_EN, 8'hFF);
    cycles(3000);

    // R4 saturation from all channels, then from one
    set_modes(M_DENSE, 0);
    cycles(300);
    rate_events = 0;
    rate_cycles = 0;
    rate_on = 1;
    cycles(4000);
    rate_on = 0;
    rate_all = real'(rate_events) / real'(rate_cycles);
    set_modes(M_QUIET, 0);
    ch_mode[5] = M_DENSE;
    cycles(300);
    rate_events = 0;
    rate_cycles = 0;
    rate_on = 1;
    cycles(4000);
    rate_on = 0;
    rate_one = real'(rate_events) / real'(rate_cycles);
    set_modes(M_PULSES, 60);
    cycles(3000);
    $display("FIGURE merge_events_per_cycle_all_channels %0.3f", rate_all);
    $display("FIGURE merge_events_per_cycle_one_channel %0.3f", rate_one);
    $display("FIGURE merge_events_per_cycle %0.3f", rate_all < rate_one ? rate_all : rate_one);
    finish_run();
  endtask

  // Two heads with equal stamps, the higher channel with the smaller sub.
  // In mode 1 the lower channel, in mode 2 the higher one, has an earlier
  // event that leaves in the cycle in which both heads arrive, so the heads
  // are ordered while one of the two queues pops.
  task automatic tie_case(input int low, input int high, input int mode);
    int     t;
    event_t e_low;
    event_t e_high;
    t = cyc + 4;
    if (mode == 1)
      schedule_pulse(low, t - 1, 0, 1500);
    if (mode == 2)
      schedule_pulse(high, t - 1, 0, 1500);
    schedule_pulse(low, t, 0, 330);
    schedule_pulse(high, t, 0, 2500);
    event_at(high, t, e_high);
    event_at(low, t, e_low);
    if (e_high.stamp != e_low.stamp || e_high.sub >= e_low.sub)
      fail($sformatf("tie of channels %0d and %0d: stamps %0d and %0d, subs %0d and %0d",
                     low, high, e_low.stamp, e_high.stamp, e_low.sub, e_high.sub));
    if (last_lo_cycle[high] >= last_lo_cycle[low])
      fail($sformatf("tie of channels %0d and %0d (mode %0d): channel %0d left first with the larger sub",
                     low, high, mode, low));
    cycles(2);
  endtask

  // R11 crossings inside a word (pair B) and across words (pair A)
  task automatic test_latency();
    int t;
    event_t e;
    start_up(1, 64'd2000 * CYC_SEC + 77);
    set_modes(M_FLAT, 0);
    wr(A_CH_EN, 8'hFF);
    cycles(20);
    lat_on = 1;
    for (int i = 0; i < 64; i++) begin
      t = cyc + 12;
      schedule_pulse(i % 8, t, i[1], urange(300, 3800));
      event_at(i % 8, t, e);
      expect_eq("pair of the latency pulse", e.sub[4], i[1]);
      cycles(urange(5, 30));
    end
    lat_on = 0;

    // key order of equal stamps for every pair of channels
    for (int c = 0; c < 8; c++)
      set_holdoff(c, 0);
    for (int low = 0; low < 8; low++)
      for (int high = low + 1; high < 8; high++)
        for (int mode = 0; mode < 3; mode++)
          tie_case(low, high, mode);

    // long hold-offs, 143 to 255 words
    for (int c = 0; c < 8; c++)
      set_holdoff(c, 255 - 16 * c);
    set_modes(M_PULSES, 40);
    cycles(3000);
    if (lat_pair_a == 0 || lat_pair_b == 0)
      fail("latency run saw no crossing of one kind");
    $display("FIGURE sample_to_merge_cycles %0d", lat_max);
    finish_run();
  endtask

  // R2, C2 each reset alone in mid-traffic
  task automatic test_resets();
    logic [31:0] d;
    logic [31:0] j0;
    bit          err;
    int          n;
    logic [19:0] trim_hold;

    start_up(1, 64'd3000 * CYC_SEC + 123_456);
    set_modes(M_PULSES, 50);
    wr(A_COINC_CTRL, 1);
    wr(A_CH_EN, 8'hFF);
    ro_mode = 1;
    ro_prob = 70;
    li_mode = 2;
    li_prob = 20;
    wait_lock(60);
    c4_start();
    cycles(1500);

    // C2 core reset during an AHB access
    fork
      begin
        logic [31:0] r;
        ahb_raw(1, A_COINC_WIN, 3'd2, 32'h1234, r, err);
      end
      begin
        n = 0;
        while (f_phase != 5) begin
          @(posedge fab_clk);
          n++;
          if (n > 20)
            fail("access did not reach its wait");
        end
        @(posedge core_clk);
        core_rst_req = 1;
        c4_on = 0;
      end
    join
    if (!err)
      fail("C2 access that met a core reset was not answered ERROR");
    cycles(20);
    core_rst_req = 0;
    do
      @(core_tick);
    while (!core_int_n);
    @(fab_tick);
    ahb_raw(0, A_CH_EN, 3'd2, 0, d, err, 1);
    if (!err)
      fail("R2 access in the first fabric cycle after the core reset was not answered ERROR");
    wait_core_ready();
    rd_check(A_COINC_WIN, 32'h100);
    wr(A_COINC_CTRL, 1);
    wr(A_CH_EN, 8'hFF);
    wait_lock(60);
    c4_start();
    cycles(1500);

    // C2 network reset while the core loads a snapshot
    rd(A_TB_JUMPS, j0);
    while (snap_edge != net_edges)
      @(posedge net_clk);
    @(posedge net_clk);
    net_rst_req = 1;
    cycles(6);
    trim_hold = trim_word;
    repeat (30) begin
      @(posedge net_clk);
      if (trim_word != trim_hold)
        fail("trim_word changed during the network reset");
    end
    net_rst_req = 0;
    do
      @(net_tick);
    while (!net_int_n);
    @(fab_tick);
    ahb_raw(0, A_TB_SNAPS, 3'd2, 0, d, err, 1);
    if (err)
      fail("R2 access in the first fabric cycle after the network reset answered ERROR");
    cycles(2000);
    rd_check(A_TB_JUMPS, j0);

    // C2 fabric reset during a core-register write
    fork
      begin
        logic [31:0] r;
        ahb_raw(1, A_COINC_WIN, 3'd2, 32'h0AAA, r, err);
      end
      begin
        n = 0;
        while (f_phase != 5) begin
          @(posedge fab_clk);
          n++;
          if (n > 20)
            fail("access did not reach its wait");
        end
        fab_rst_req = 1;
      end
    join
    repeat (15)
      @(posedge fab_clk);
    fab_rst_req = 0;
    do
      @(fab_tick);
    while (!fab_int_n);
    ahb_raw(1, A_COINC_WIN, 3'd2, 32'h0555, d, err, 1);
    if (!err)
      fail("R2 write in the first fabric cycle after the fabric reset was not answered ERROR");
    ahb_raw(1, A_COINC_WIN, 3'd2, 32'h0555, d, err);
    rd_check(A_COINC_WIN, 32'h0555);
    rd_check(A_CH_EN, 32'hFF);
    cycles(3000);
    finish_run();
  endtask

  // R5, C1 coincidence window, common pulse, accept-all, second rollover
  task automatic coinc_case(input bit remote_first, input longint offset, input bit want, input bit dense);
    int          t;
    event_t      e;
    logic [35:0] cl;
    int          m;

    ch_mode[7] = dense ? M_DENSE : M_FLAT;
    cycles(40);
    t  = cyc + 30;
    cl = 36'((track_base + longint'(t - track_n) * 192 + 6 * 4) & MASK36);
    schedule_pulse(0, t, 0, 1024);
    if (remote_first) begin
      m = t + 9;
      if (offset == 0)
        li_plan[m - 1] = remote_word(36'(longint'(cl) + 100));
      else
        li_plan[m - DEPTH] = remote_word(36'(longint'(cl) + offset));
    end
    event_at(0, t, e);
    if (remote_first && e.c != cl)
      fail($sformatf("predicted C 0x%0h of the test event, seen 0x%0h", cl, e.c));
    if (!remote_first)
      li_plan[last_lo_cycle[0] + DEPTH - 3] = remote_word(36'(longint'(e.c) + offset));
    cycles(30);
    if (accepted_id.exists(int'(e.id)) != want)
      fail($sformatf("R5 event %0d with remote offset %0d (%s) accepted %0d, intended %0d",
                     e.id, offset, remote_first ? "remote first" : "remote later",
                     accepted_id.exists(int'(e.id)), want));
    ch_mode[7] = M_FLAT;
  endtask

  task automatic test_coinc();
    logic [31:0] d;
    int          t;
    event_t      e;
    event_t      e_lag;
    int          n;
    int          polls;
    logic [35:0] stale;

    start_up(1, 64'd1000 * CYC_SEC + CYC_SEC - 9000);
    wr(A_TB_LIMIT, 0);
    set_modes(M_FLAT, 0);
    set_holdoff(7, 0);
    wr(A_COINC_WIN, WINDOW);
    wr(A_CH_EN, 8'hFF);
    ro_mode = 1;
    ro_prob = 90;
    n = 0;
    do begin
      cycles(40);
      rd(A_TB_JUMPS, d);
      n++;
      if (n > 100)
        fail("no time load on the first snapshot");
    end while (d == 0);

    // Hold the time free-running at the nominal increment so that C is predictable.
    g_nt_valid = 0;
    cycles(100);
    rd_check(A_TB_INCR, 32'hC00000);
    track_on = 1;
    schedule_pulse(0, cyc + 10, 0, 1024);
    cycles(40);
    if (!track_ok)
      fail("no anchor event for the time tracker");

    // remote background at one primitive per cycle
    li_mode = 1;
    while (!hdr_sec_seen.exists(1001)) begin
      // R5 remote hit later and earlier, just inside and just outside
      coinc_case(0, WINDOW, 1, 1);
      coinc_case(0, -WINDOW, 1, 1);
      coinc_case(0, WINDOW + 1, 0, 1);
      coinc_case(0, -WINDOW - 1, 0, 1);
      coinc_case(1, WINDOW, 1, 0);
      coinc_case(1, -WINDOW, 1, 0);
      coinc_case(1, WINDOW + 1, 0, 0);
      coinc_case(1, -WINDOW - 1, 0, 0);
      // C1 local event and remote primitive in the same cycle
      coinc_case(1, 0, 1, 0);

      // R5 eight-channel common pulse, matched later by one primitive
      ch_mode[7] = M_FLAT;
      cycles(40);
      t = cyc + 20;
      for (int c = 0; c < 8; c++)
        schedule_pulse(c, t, 1, 2048);
      event_at(7, t, e);
      li_plan[last_lo_cycle[7] + 3] = remote_word(e.c);
      cycles(40);
      for (int c = 0; c < 8; c++)
        if (!accepted_id.exists(int'(last_lo[c].id)))
          fail($sformatf("R5 common pulse event of channel %0d not accepted", c));

      // accept-all
      wr(A_COINC_CTRL, 1);
      set_modes(M_PULSES, 30);
      ch_mode[0] = M_FLAT;
      ch_mode[7] = M_FLAT;
      cycles(400);
      set_modes(M_FLAT, 0);
      wr(A_COINC_CTRL, 0);
      cycles(100);
      if (cyc > 60000)
        fail("no header after the seconds rollover");
    end
    li_mode = 0;
    if (!hdr_sec_seen.exists(1000))
      fail("no header before the seconds rollover");

    // expired local entry
    // Ages advance every 2^15 cycles, so the entry is expired after the
    // second advance that follows its write. The wait also holds captures of
    // channels 1 and 5 that are judged while only channel 6 has a ring
    // position of 2^15 or more, because channel 6 first runs alone for 4000
    // cycles.
    wr(A_CH_EN, 8'h40);
    cycles(4000);
    wr(A_CH_EN, 8'hFF);
    cycles(40);
    t = cyc + 10;
    schedule_pulse(0, t, 0, 1024);
    event_at(0, t, e);
    cycles(2);
    n = 0;
    while (wcnt[6] < 32'h8000 + 64) begin
      @(core_tick);
      if ((ccount & 32'h7FFF) == 32'h7FFF)
        n++;
    end
    if (n != 1 || wcnt[1] >= 32'h8000 - 1000 || wcnt[5] >= 32'h8000 - 1000)
      fail($sformatf("ring positions %0d, %0d and %0d after %0d age advances", wcnt[6], wcnt[1], wcnt[5], n));
    wr(A_COINC_CTRL, 1);
    for (int c = 1; c < 8; c += 4) begin
      t = cyc + 10;
      schedule_pulse(c, t, 0, 1024);
      event_at(c, t, e_lag);
      polls = 0;
      while (!trunc_id.exists(int'(e_lag.id))) begin
        cycles(10);
        polls++;
        if (polls > 100)
          fail($sformatf("no capture of event %0d on channel %0d", e_lag.id, c));
      end
      if (trunc_id[int'(e_lag.id)])
        fail($sformatf("capture of event %0d on channel %0d at ring position %0d was truncated",
                       e_lag.id, c, e_lag.pos));
    end
    wr(A_COINC_CTRL, 0);
    while (n < 2) begin
      @(core_tick);
      if ((ccount & 32'h7FFF) == 32'h7FFF)
        n++;
    end
    cycles(10);
    li_plan[cyc + 2] = remote_word(e.c);
    cycles(30);
    if (accepted_id.exists(int'(e.id)))
      fail("R5 remote primitive matched an expired local event");

    // core reset with a full remote store
    // Every slot holds a time that the first event after the reset matches
    // in the widest window. The time restarts from zero, and after the reset
    // only one distant primitive arrives before that event.
    stale = 36'd192 * 36'd100;
    for (int i = 0; i < DEPTH; i++)
      li_plan[cyc + 2 + i] = remote_word(stale);
    cycles(DEPTH + 10);
    core_rst_req = 1;
    cycles(20);
    core_rst_req = 0;
    wait_core_ready();
    wr(A_COINC_WIN, 32'hFFFF);
    wr(A_CH_EN, 8'h01);
    li_plan[cyc + 2] = remote_word(stale + 36'h8_0000_0000);
    t = cyc + 10;
    schedule_pulse(0, t, 0, 1024);
    event_at(0, t, e);
    if (!match36(e.c, stale, 16'hFFFF))
      fail($sformatf("event %0d after the core reset at C 0x%0h, outside the window of 0x%0h", e.id, e.c, stale));
    cycles(30);
    rd_check(A_ACCEPTED, 0);
    finish_run();
  endtask

  // R1, R6, C4 timebase
  task automatic test_timebase();
    longint      roll_sec;
    logic [31:0] d;
    logic [31:0] j0;
    logic [31:0] s0;
    logic [31:0] i0;
    logic [31:0] imax;
    logic [31:0] ctrl;
    int          k_step [2] = '{8, 4};
    int          n;

    // The seconds sit just below 2^40 and roll over twice in this run. TB_COMP
    // has bit 21 clear, unlike its reset value, so that every bit of P's
    // fraction reaches the integrator.
    nt_sec_base = 64'hFF_FFFF_FFF8;
    start_up(1, 64'd5 * CYC_SEC + 1_000_000);
    set_modes(M_PULSES, 30);
    wr(A_COINC_CTRL, 1);
    wr(A_TB_COMP, 32'h03900000);
    wr(A_CH_EN, 8'hFF);
    ro_mode = 1;
    ro_prob = 80;

    // lock from reset, with the load on the first snapshot
    wait_lock(60);
    rd_check(A_TB_JUMPS, 1);
    c4_start();
    cycles(3000);

    // steering after an offset step inside the limit
    wr(A_TB_LIMIT, 32'h04000000);
    rd(A_TB_JUMPS, j0);
    c4_on = 0;
    nt_step_req = 2;
    imax = 0;
    repeat (20) begin
      cycles(40);
      rd(A_TB_INCR, d);
      if (d > imax)
        imax = d;
      rd(A_TB_ERR, d);
      rd(A_TB_STATUS, d);
    end
    if (imax <= 32'hC00000)
      fail("increment was not raised after a forward offset step");
    if (trim_word == 20'h80000)
      fail("trim_word did not move after an offset step");
    cycles(2000);
    wait_lock(100);
    rd_check(A_TB_JUMPS, j0);
    c4_start();
    cycles(1500);

    // filter step across a seconds rollover
    // The step of 5 cycles lands just before the snapshot at cycle 0, so P is
    // in the next second while TB is still in the old one (ds = +1).
    wr(A_TB_LIMIT, 32'h08000000);
    c4_on = 0;
    roll_sec = nt_gen / CYC_SEC + 1;
    nt_step_req = roll_sec * CYC_SEC - 2500 - nt_gen;
    wait_lock(20);
    rd(A_TB_JUMPS, j0);
    if (nt_gen > roll_sec * CYC_SEC - 8)
      fail("too late for the step before the seconds rollover");
    while (nt_gen < roll_sec * CYC_SEC - 8)
      @(net_tick);
    nt_step_req = 5;
    repeat (30) begin
      cycles(20);
      rd(A_TB_ERR, d);
      rd(A_TB_STATUS, d);
    end
    rd_check(A_TB_JUMPS, j0);
    wait_lock(100);
    c4_start();
    cycles(1000);

    // R1 forward limit jump near a rollover with events queued
    set_modes(M_DENSE, 0);
    for (int c = 0; c < 8; c++)
      set_holdoff(c, 0);
    cycles(100);
    c4_on = 0;
    roll_sec = (nt_gen / CYC_SEC) + 1;
    nt_step_req = roll_sec * CYC_SEC - 1500 - nt_gen;
    cycles(400);
    set_modes(M_PULSES, 30);
    for (int c = 0; c < 8; c++)
      set_holdoff(c, 4);
    wait_lock(60);
    rd_check(A_TB_JUMPS, j0 + 1);
    c4_start();
    cycles(3000);
    drain();
    if (!hdr_sec_seen.exists(nt_sec_base + roll_sec - 1) || !hdr_sec_seen.exists(nt_sec_base + roll_sec))
      fail("no header on both sides of the seconds rollover");
    set_modes(M_PULSES, 30);

    // R1 backward limit jump with events queued
    set_modes(M_DENSE, 0);
    cycles(100);
    c4_on = 0;
    nt_step_req = -5000;
    cycles(400);
    set_modes(M_PULSES, 30);
    wait_lock(60);
    rd_check(A_TB_JUMPS, j0 + 2);
    c4_start();
    cycles(1500);

    // software LOAD of a step the filter would otherwise steer
    c4_on = 0;
    nt_step_req = 1;
    rd(A_TB_CTRL, d);
    wr(A_TB_CTRL, d | 1);
    cycles(200);
    rd(A_TB_CTRL, d);
    if (d[0])
      fail("TB_CTRL.LOAD still pending after a snapshot");
    rd_check(A_TB_JUMPS, j0 + 3);
    wait_lock(60);
    c4_start();
    cycles(1500);

    // loss and return of nt_valid
    c4_on = 0;
    g_nt_valid = 0;
    cycles(60);
    rd(A_TB_SNAPS, s0);
    rd(A_TB_INCR, i0);
    cycles(2000);
    rd_check(A_TB_SNAPS, s0);
    rd_check(A_TB_INCR, i0);
    g_nt_valid = 1;
    cycles(500);
    rd(A_TB_SNAPS, d);
    if (d < s0 + 10)
      fail("snapshots did not resume after nt_valid returned");
    wait_lock(60);
    c4_start();
    cycles(1000);

    // R6 K written as 0 reads 4 and the timebase stays locked
    rd(A_TB_CTRL, d);
    wr(A_TB_CTRL, d & 32'hFFFFFF0E);
    rd(A_TB_CTRL, d);
    expect_eq("TB_CTRL.K after writing 0", d[7:4], 4);
    rd(A_TB_SNAPS, s0);
    repeat (10) begin
      cycles(300);
      rd(A_TB_STATUS, d);
      if (!d[0])
        fail("R6 timebase lost lock after K was written as 0");
    end
    rd(A_TB_SNAPS, d);
    n = int'(d - s0);
    rd(A_TB_CTRL, d);
    wr(A_TB_CTRL, (d & 32'hFFFFFF0E) | 32'h50);
    snap_k = 5;
    rd(A_TB_SNAPS, s0);
    cycles(3000);
    rd(A_TB_SNAPS, d);
    if (int'(d - s0) > 3000 * 12 / 512 + 2 || int'(d - s0) < 3000 * 12 / 512 - 3)
      fail($sformatf("%0d snapshots in 3000 cycles at K = 5", d - s0));
    if (n < 3000 * 12 / 256 - 4)
      fail($sformatf("%0d snapshots in 3000 cycles at K = 4", n));

    // K stepped between 4 and 8 at swept network phases
    // Bits 2 and 3 of K both change at each write. A bit that reached the
    // network domain a cycle early would give K = 0 or 12 for one cycle,
    // which adds or drops a snapshot that the TB_SNAPS read after each pair
    // exposes.
    rd(A_TB_CTRL, d);
    ctrl = d & 32'hFFFFFF0E;
    for (int phase = 0; phase < 16; phase++) begin
      foreach (k_step[i]) begin
        while (nt_gen % 16 != (phase + 5 * i) % 16)
          @(net_tick);
        wr(A_TB_CTRL, ctrl | (k_step[i] << 4));
        snap_k = k_step[i];
      end
      rd(A_TB_SNAPS, d);
    end
    rd_check(A_TB_CTRL, ctrl | 32'h40);
    wait_lock(60);
    cycles(1000);
    finish_run();
  endtask

  // C5, C6 readout under backpressure and truncation
  task automatic test_readout();
    int     t;
    event_t e;

    start_up(1, 64'd4000 * CYC_SEC + 31_000_000);
    set_modes(M_PULSES, 20);
    wr(A_COINC_CTRL, 1);
    wr(A_CH_EN, 8'hFF);
    ro_mode = 1;
    ro_prob = 50;
    cycles(3000);

    // C6 long stall: header FIFO full, ring overwritten under the windows
    ro_mode = 2;
    cycles(5000);
    if (tot_lost == 0)
      fail("C6 no header lost with the header FIFO full");
    ro_mode = 1;
    ro_prob = 70;
    cycles(2000);
    drain();

    // C5 a window that reaches before the channel restart
    set_modes(M_FLAT, 0);
    wr(A_RO_CFG, 32'h00100040);
    wr(A_CH_EN, 8'hFB);
    cycles(30);
    wr(A_CH_EN, 8'hFF);
    t = cyc + 8;
    schedule_pulse(2, t, 0, 1500);
    event_at(2, t, e);
    drain();
    if (!trunc_id.exists(int'(e.id)) || !trunc_id[int'(e.id)])
      fail("C5 capture after a restart was not marked truncated");

    // capture of the word being written, pretrigger 0
    wr(A_RO_CFG, 32'h00100000);
    t = cyc + 10;
    schedule_pulse(1, t, 1, 1500);
    event_at(1, t, e);
    drain();
    if (trunc_id[int'(e.id)])
      fail("capture at the write position was truncated");

    // pretrigger 0 with the channel disabled while the capture waits
    wr(A_RO_CFG, 32'h00400000);
    t = cyc + 10;
    schedule_pulse(3, t, 0, 1500);
    event_at(3, t, e);
    cycles(10);
    wr(A_CH_EN, 8'hF7);
    drain();
    if (!trunc_id[int'(e.id)])
      fail("capture waiting on a disabled channel was not truncated");
    wr(A_CH_EN, 8'hFF);

    // channel off and on again while a long capture runs
    // The readout passes the frozen write position while the channel is off,
    // and must then wait for the words written after the restart.
    wr(A_RO_CFG, 32'h00400000);
    for (int c = 0; c < 8; c++) begin
      t = cyc + 10;
      schedule_pulse(c, t, 0, 1500);
      event_at(c, t, e);
      cycles(20);
      wr(A_CH_EN, ~(8'h01 << c));
      cycles(100);
      wr(A_CH_EN, 8'hFF);
      drain();
    end

    // LEN 0 reads as 1, then a long window
    wr(A_RO_CFG, 32'h00000005);
    set_modes(M_PULSES, 20);
    ro_mode = 1;
    ro_prob = 60;
    cycles(1500);
    wr(A_RO_CFG, 32'h00FF01F0);
    cycles(4000);
    wr(A_RO_CFG, 32'h00100010);
    ro_mode = 1;
    ro_prob = 30;
    cycles(3000);
    finish_run();
  endtask

  // R3 channel disable and enable under full load
  task automatic test_chanen();
    logic [7:0] mask;
    start_up(1, 64'd6000 * CYC_SEC + 9);
    set_modes(M_PULSES, 120);
    ch_mode[0] = M_DENSE;
    ch_mode[4] = M_DENSE;
    for (int c = 0; c < 8; c += 2)
      set_holdoff(c, 0);
    wr(A_COINC_CTRL, 1);
    wr(A_RO_CFG, 32'h00080008);
    ro_mode = 1;
    ro_prob = 85;
    wr(A_CH_EN, 8'hFF);
    cycles(1000);
    for (int i = 0; i < 30; i++) begin
      mask = 8'(rnd());
      wr(A_CH_EN, mask);
      cycles(urange(10, 300));
      wr(A_CH_EN, 8'hFF);
      cycles(urange(10, 300));
    end
    cycles(2000);
    finish_run();
  endtask

  // register map, errors, counters, TB_NOW
  task automatic test_regs();
    logic [31:0] d;
    int          rw_regs [$];
    logic [31:0] pat [4];
    bit          err;

    start_up(0, 0);

    // reset values
    rd_check(A_ID, 32'h54535501);
    rd_check(A_FAB_STATUS, 1);
    rd_check(A_SCRATCH, 0);
    rd_check(A_CH_EN, 0);
    rd_check(A_FE_CFG, 6);
    rd_check(A_TB_CTRL, 32'h0008A640);
    rd_check(A_TB_LIMIT, 32'h01000000);
    rd_check(A_TB_COMP, 32'h03A00000);
    rd_check(A_TB_INCR, 32'h00C00000);
    rd_check(A_TB_ERR, 0);
    rd_check(A_TB_STATUS, 0);
    rd_check(A_NOW_SECL, 0);
    rd_check(A_NOW_SECH, 0);
    rd_check(A_NOW_FRAC, 0);
    rd_check(A_COINC_WIN, 32'h100);
    rd_check(A_COINC_CTRL, 0);
    rd_check(A_RO_CFG, 32'h00100010);
    for (int c = 0; c < 8; c++)
      rd_check(A_CH_CFG + 4 * c, 32'h00040100);
    for (int a = A_QIN; a <= A_TB_SNAPS; a += 4)
      rd_check(a, 0);

    // read and write
    pat[0] = 32'hFFFFFFFF;
    pat[1] = 32'h00000000;
    pat[2] = 32'hA5A5A5A5;
    pat[3] = 32'h5A5A5A5A;
    rw_regs = '{A_SCRATCH, A_FE_CFG, A_TB_LIMIT, A_TB_COMP, A_COINC_WIN, A_COINC_CTRL, A_RO_CFG};
    for (int c = 0; c < 8; c++)
      rw_regs.push_back(A_CH_CFG + 4 * c);
    for (int a = A_QIN; a <= A_TB_SNAPS; a += 4)
      rw_regs.push_back(a);
    rw_regs.push_back(A_CH_EN);
    foreach (pat[p]) begin
      foreach (rw_regs[i]) begin
        wr(rw_regs[i], pat[p]);
        rd(rw_regs[i], d);
      end
    end
    rd_check(A_SCRATCH, 32'h5A5A5A5A);

    // distinct values, all written before any is read back
    wr(A_CH_EN, 0);
    foreach (rw_regs[i])
      wr(rw_regs[i], 32'h9E3779B9 * (i + 1));
    foreach (rw_regs[i])
      rd(rw_regs[i], d);
    for (int c = 0; c < 8; c++)
      wr(A_CH_CFG + 4 * c, 32'h00040100);
    wr(A_SCRATCH, 32'h5A5A5A5A);
    wr(A_CH_EN, 0);
    wr(A_RO_CFG, 32'h00100010);
    wr(A_FE_CFG, 6);

    // read-only registers ignore writes
    wr(A_ID, 32'hFFFFFFFF);
    wr(A_FAB_STATUS, 32'hFFFFFFFF);
    wr(A_TB_INCR, 32'h12345678);
    wr(A_TB_ERR, 32'h12345678);
    wr(A_TB_STATUS, 32'hFFFFFFFF);
    wr(A_NOW_SECL, 32'hFFFFFFFF);
    rd_check(A_ID, 32'h54535501);
    rd_check(A_TB_INCR, 32'h00C00000);
    rd_check(A_TB_ERR, 0);
    rd_check(A_TB_STATUS, 0);

    // R6 K below 4 is stored as 4, LOAD set by 1 only
    for (int kk = 0; kk < 6; kk++) begin
      wr(A_TB_CTRL, 32'h0008A600 | (kk << 4));
      rd(A_TB_CTRL, d);
      expect_eq("TB_CTRL.K", d[7:4], kk < 4 ? 4 : kk);
    end
    wr(A_TB_CTRL, 32'h0008A641);
    rd_check(A_TB_CTRL, 32'h0008A641);
    wr(A_TB_CTRL, 32'h0008A640);
    rd_check(A_TB_CTRL, 32'h0008A641);

    // ERROR cases
    expect_error(0, A_ID, 3'd0);
    expect_error(0, A_ID, 3'd1);
    expect_error(1, A_CH_EN, 3'd1);
    expect_error(1, A_CH_EN, 3'd3);
    expect_error(0, A_MERGED, 3'd0);
    expect_error(1, 'h041, 3'd2);
    expect_error(0, 'h042, 3'd2);
    expect_error(0, 'h003, 3'd2);
    expect_error(1, 'h00C, 3'd2);
    expect_error(0, 'h03C, 3'd2);
    expect_error(1, 'h07C, 3'd2);
    expect_error(0, 'h0A0, 3'd2);
    expect_error(0, 'h0FC, 3'd2);
    expect_error(1, 'h160, 3'd2);
    expect_error(0, 'hFFC, 3'd2);
    rd_check(A_CH_EN, 0);

    // an address phase without hready is not taken
    @(posedge fab_clk);
    #1ns;
    ahb_hsel   = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_haddr  = 12'(A_SCRATCH);
    ahb_hsize  = 3'd2;
    ahb_hready = 0;
    @(posedge fab_clk);
    #1ns;
    ahb_hsel   = 0;
    ahb_htrans = 2'b00;
    ahb_hready = 1;
    ahb_hwdata = 32'h11111111;
    rd_check(A_SCRATCH, 32'h5A5A5A5A);

    // TB_NOW latching
    rd(A_NOW_CYC, d);
    rd(A_NOW_SECL, d);
    rd(A_NOW_SECH, d);
    rd(A_NOW_FRAC, d);
    cycles(100);
    rd(A_NOW_FRAC, d);

    // counters written in the cycle they count
    set_modes(M_QUIET, 0);
    ch_mode[3] = M_DENSE;
    set_holdoff(3, 0);
    wr(A_CH_EN, 8'h08);
    cycles(100);
    for (int i = 0; i < 8; i++) begin
      wr(A_MERGED, 32'hFFFFFFF0 + i);
      rd(A_MERGED, d);
      wr(A_QIN + 12, 32'd1000 * i);
      rd(A_QIN + 12, d);
      wr(A_DROP + 12, 32'hFFFFFFFF);
      rd(A_DROP + 12, d);
    end
    set_modes(M_QUIET, 0);
    wr(A_COINC_CTRL, 1);
    set_modes(M_PULSES, 40);
    wr(A_CH_EN, 8'hFF);
    cycles(500);
    for (int i = 0; i < 4; i++) begin
      wr(A_ACCEPTED, 32'd100 * i);
      wr(A_CAPTURES, 32'd7);
      rd(A_ACCEPTED, d);
      rd(A_CAPTURES, d);
    end
    rd(A_FAB_STATUS, d);
    expect_eq("FAB_STATUS", d, 1);
    finish_run();
  endtask

  task automatic test_random();
    logic [31:0] d;
    int          op;
    // seconds with high bits set, and a rollover within the first 320 us
    nt_sec_base = (longint'(urange(1, 254)) << 32) | longint'(rnd());
    start_up(1, CYC_SEC - longint'(urange(2000, 20000)));
    for (int c = 0; c < 8; c++) begin
      ch_mode[c] = urange(0, 1);
      ch_rate[c] = urange(5, 150);
    end
    wr(A_CH_EN, 8'hFF);
    ro_mode = 1;
    ro_prob = 80;
    li_mode = 2;
    li_prob = 30;
    for (int step = 0; step < 60; step++) begin
      op = urange(0, 16);
      case (op)
        0: wr(A_CH_EN, 8'(rnd()) | 8'h11);
        1: wr(A_CH_CFG + 4 * urange(0, 7), {8'b0, 8'(urange(0, 3) == 0 ? urange(128, 255) : urange(0, 6)),
                                            4'b0, 12'(urange(120, 500))});
        2: wr(A_FE_CFG, urange(1, 9));
        3: wr(A_COINC_WIN, urange(0, 4000));
        4: wr(A_COINC_CTRL, urange(0, 1));
        5: wr(A_RO_CFG, {8'b0, 8'(urange(0, 24)), 7'b0, 9'(urange(0, 40))});
        6: begin
          int c;
          c = urange(0, 7);
          ch_mode[c] = urange(0, 2);
          ch_rate[c] = urange(5, 200);
        end
        7: begin
          ro_mode = urange(0, 2);
          ro_prob = urange(10, 100);
        end
        8: valid_drop = urange(0, 2) == 0 ? urange(0, 30) : 0;
        9: nt_step_req = longint'(urange(-3, 3));
        10: g_nt_valid = urange(0, 3) != 0;
        11: begin
          rd(A_TB_CTRL, d);
          wr(A_TB_CTRL, (d & 32'hFFFFFF0F) | (urange(3, 6) << 4));
        end
        12: begin
          case (urange(0, 5))
            0: begin
              core_rst_req = 1;
              cycles(urange(1, 30));
              core_rst_req = 0;
              wait_core_ready();
              wr(A_CH_EN, 8'hFF);
            end
            1: begin
              net_rst_req = 1;
              cycles(urange(1, 60));
              net_rst_req = 0;
            end
            2: begin
              fab_rst_req = 1;
              repeat (urange(1, 20))
                @(posedge fab_clk);
              fab_rst_req = 0;
              wait_core_ready();
            end
            default: ;
          endcase
        end
        13: li_mode = urange(0, 2);
        14: wr(A_TB_COMP, 32'h03A00000 + urange(-32'h300000, 32'h300000));
        default: begin
          bit err;
          ahb_raw(0, urange(0, 'h164 / 4) * 4, 3'd2, 0, d, err);
        end
      endcase
      cycles(urange(50, 800));
    end
    g_nt_valid = 1;
    valid_drop = 0;
    finish_run();
  endtask

  // ==========================================================================
  // Dut against model
  // ==========================================================================
  function automatic void cmp(input string port, input logic [63:0] d, input logic [63:0] r);
    if (d !== r && !mismatch_seen) begin
      mismatch_seen = 1;
      $display("%0.3f ns MISMATCH %s dut 0x%0h model 0x%0h", now_ns(), port, d, r);
      fail($sformatf("first mismatch on %s", port));
    end
  endfunction

  // Outputs are judged from the edge after the domain's reset was first
  // seen. A netlist that starts from random values holds them until the
  // reset has taken effect at a clock edge.
  bit core_reset_seen;
  bit fab_reset_seen;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_seen <= 1;
      cmp_ro_armed    <= 0;
      cmp_link_armed  <= 0;
    end
    if (ro_valid || ref_ro_valid)
      cmp_ro_armed <= 1;
    if (link_out_valid || ref_link_out_valid)
      cmp_link_armed <= 1;
    if (core_reset_seen) begin
      cmp("ro_valid", 64'(ro_valid), 64'(ref_ro_valid));
      cmp("link_out_valid", 64'(link_out_valid), 64'(ref_link_out_valid));
      cmp("trim_word", 64'(trim_word), 64'(ref_trim_word));
      if (cmp_ro_armed || ro_valid) begin
        cmp("ro_data", ro_data, ref_ro_data);
        cmp("ro_last", 64'(ro_last), 64'(ref_ro_last));
      end
      if (cmp_link_armed || link_out_valid)
        cmp("link_out_data", link_out_data, ref_link_out_data);
    end
  end

  always @(posedge fab_clk) begin
    if (!fab_rst_n)
      fab_reset_seen <= 1;
    if (fab_reset_seen) begin
      cmp("ahb_hreadyout", 64'(ahb_hreadyout), 64'(ref_ahb_hreadyout));
      cmp("ahb_hresp", 64'(ahb_hresp), 64'(ref_ahb_hresp));
      if (cmp_rdata_armed)
        cmp("ahb_hrdata", 64'(ahb_hrdata), 64'(ref_ahb_hrdata));
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    real    watchdog_ns;
    int     t;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("stepping=%d", stepping))
      stepping = 1;
    if (!$value$plusargs("watchdog_us=%d", t))
      t = 3000;
    watchdog_ns = real'(t) * 1000.0;
    rng_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (rng_state == 0)
      rng_state = 1;

    // ports at rest, resets asserted
    core_rst_n    = 0;
    net_rst_n     = 0;
    fab_rst_n     = 0;
    core_rst_req  = 1;
    net_rst_req   = 1;
    fab_rst_req   = 1;
    smp_data      = 0;
    smp_valid     = 0;
    ro_ready      = 1;
    link_in_data  = 0;
    link_in_valid = 0;
    nt_sec        = 0;
    nt_cyc        = 0;
    nt_valid      = 0;
    ahb_hsel      = 0;
    ahb_haddr     = 0;
    ahb_htrans    = 0;
    ahb_hwrite    = 0;
    ahb_hsize     = 3'd2;
    ahb_hwdata    = 0;
    ahb_hready    = 1;
    scan_clk      = 0;
    test_mode     = 0;
    scan_en       = 0;
    scan_in       = 0;

    // bench state
    cyc       = -1;
    fcyc      = -1;
    ccount    = 0;
    next_id   = 0;
    noise_amp = 2;
    valid_drop = 0;
    ro_mode   = 0;
    li_mode   = 0;
    snap_k    = 4;
    g_nt_valid = 0;
    nt_sec_base = 0;
    seg_tau.push_back(0.0);
    seg_nt.push_back(0);
    for (int c = 0; c < 8; c++) begin
      ch_base[c]       = 300 + 20 * c;
      ch_mode[c]       = M_QUIET;
      ch_rate[c]       = 0;
      last_lo_cycle[c] = -1;
    end
    for (int i = 0; i < 256; i++) begin
      cint_hist[i] = 0;
      trl_hist[i]  = 0;
      li_v_hist[i] = 0;
    end
    core_clear();

    fork
      begin
        // verilator lint_off ZERODLY
        #(watchdog_ns * 1ns);
        // verilator lint_on ZERODLY
        fail($sformatf("watchdog after %0.0f us", watchdog_ns / 1000.0));
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "latency":  test_latency();
      "resets":   test_resets();
      "coinc":    test_coinc();
      "timebase": test_timebase();
      "readout":  test_readout();
      "chanen":   test_chanen();
      "regs":     test_regs();
      "random":   test_random();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule

// verilator lint_on WIDTHEXPAND
// verilator lint_on WIDTHTRUNC
