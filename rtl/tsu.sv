// ============================================================================
// tsu.sv : Spetses-TSU trigger timestamper, top level
// ============================================================================

module tsu
  import tsu_pkg::*;
#(
  parameter int COINC_DEPTH = 12
) (
  // core clock and sample bus
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic [191:0]  smp_data,
  input  logic          smp_valid,

  // readout stream
  output logic [63:0]   ro_data,
  output logic          ro_valid,
  output logic          ro_last,
  input  logic          ro_ready,

  // cross-board primitive links
  input  logic [63:0]   link_in_data,
  input  logic          link_in_valid,
  output logic [63:0]   link_out_data,
  output logic          link_out_valid,

  // network time
  input  logic          net_clk,
  input  logic          net_rst_n,
  input  logic [39:0]   nt_sec,
  input  logic [27:0]   nt_cyc,
  input  logic          nt_valid,
  output logic [19:0]   trim_word,

  // AHB-Lite slave
  input  logic          fab_clk,
  input  logic          fab_rst_n,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,

  // test
  input  logic          scan_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic                core_mclk;
  logic                net_mclk;
  logic                fab_mclk;
  logic [CHANNELS-1:0] fe_gclk;
  logic                coinc_gclk;
  logic                ro_gclk;
  logic                core_rst_int_n;
  logic                net_rst_int_n;
  logic                fab_rst_int_n;
  logic [CHANNELS-1:0] fe_rst_n;
  logic                net_ok_core;
  logic                fab_ok_core;
  logic                core_ok_fab;
  logic                core_ok_net;
  logic                coinc_clk_en;
  logic                ro_clk_en;
  logic [CHANNELS-1:0] ch_en;

  tsu_clkctl u_clkctl (
    .core_clk       (core_clk),
    .net_clk        (net_clk),
    .fab_clk        (fab_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .core_rst_n     (core_rst_n),
    .net_rst_n      (net_rst_n),
    .fab_rst_n      (fab_rst_n),
    .fe_clk_en      (ch_en),
    .coinc_clk_en   (coinc_clk_en),
    .ro_clk_en      (ro_clk_en),
    .core_mclk      (core_mclk),
    .net_mclk       (net_mclk),
    .fab_mclk       (fab_mclk),
    .fe_gclk        (fe_gclk),
    .coinc_gclk     (coinc_gclk),
    .ro_gclk        (ro_gclk),
    .core_rst_int_n (core_rst_int_n),
    .net_rst_int_n  (net_rst_int_n),
    .fab_rst_int_n  (fab_rst_int_n),
    .fe_rst_n       (fe_rst_n),
    .net_ok_core    (net_ok_core),
    .fab_ok_core    (fab_ok_core),
    .core_ok_fab    (core_ok_fab),
    .core_ok_net    (core_ok_net)
  );

  // --------------------------------------------------------------------------
  // Register file and AHB slave
  // --------------------------------------------------------------------------
  logic        req_tgl;
  logic [11:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_tgl;
  logic [31:0] ack_rdata;

  logic [3:0]             bl_shift;
  logic [CHANNELS*12-1:0] ch_thr;
  logic [CHANNELS*8-1:0]  ch_holdoff;
  logic                   tb_load_pending;
  logic                   tb_load_done;
  logic [3:0]             tb_k;
  logic [3:0]             tb_kp;
  logic [3:0]             tb_ki;
  logic [3:0]             tb_kt;
  logic [30:0]            tb_limit;
  logic [25:0]            tb_comp;
  logic [15:0]            coinc_win;
  logic                   accept_all;
  logic [8:0]             ro_pre;
  logic [7:0]             ro_len;

  logic [23:0]            tb_incr;
  logic [31:0]            tb_err;
  logic                   tb_locked;
  logic [39:0]            tb_now_sec;
  logic [27:0]            tb_now_cyc;
  logic [23:0]            tb_now_frac;

  logic [CHANNELS-1:0]    cnt_qin;
  logic [CHANNELS-1:0]    cnt_drop;
  logic                   cnt_merged;
  logic                   cnt_link_in;
  localparam int ACCEPT_BITS = 4 * ((COINC_DEPTH + 4) / 4);

  logic [ACCEPT_BITS-1:0] cnt_accept_bits;
  logic                   cnt_hdr_lost;
  logic                   cnt_captures;
  logic                   cnt_trunc;
  logic                   cnt_jumps;
  logic                   cnt_snaps;

  tsu_ahb u_ahb (
    .clk           (fab_mclk),
    .rst_n         (fab_rst_int_n),
    .core_ok       (core_ok_fab),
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

  tsu_regs #(
    .ACCEPT_BITS (ACCEPT_BITS)
  ) u_regs (
    .clk             (core_mclk),
    .rst_n           (core_rst_int_n),
    .fab_ok          (fab_ok_core),
    .req_tgl         (req_tgl),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack_tgl         (ack_tgl),
    .ack_rdata       (ack_rdata),
    .ch_en           (ch_en),
    .bl_shift        (bl_shift),
    .ch_thr          (ch_thr),
    .ch_holdoff      (ch_holdoff),
    .tb_load_pending (tb_load_pending),
    .tb_load_done    (tb_load_done),
    .tb_k            (tb_k),
    .tb_kp           (tb_kp),
    .tb_ki           (tb_ki),
    .tb_kt           (tb_kt),
    .tb_limit        (tb_limit),
    .tb_comp         (tb_comp),
    .coinc_win       (coinc_win),
    .accept_all      (accept_all),
    .ro_pre          (ro_pre),
    .ro_len          (ro_len),
    .tb_incr         (tb_incr),
    .tb_err          (tb_err),
    .tb_locked       (tb_locked),
    .tb_now_sec      (tb_now_sec),
    .tb_now_cyc      (tb_now_cyc),
    .tb_now_frac     (tb_now_frac),
    .cnt_qin         (cnt_qin),
    .cnt_drop        (cnt_drop),
    .cnt_merged      (cnt_merged),
    .cnt_link_in     (cnt_link_in),
    .cnt_accept_bits (cnt_accept_bits),
    .cnt_hdr_lost    (cnt_hdr_lost),
    .cnt_captures    (cnt_captures),
    .cnt_trunc       (cnt_trunc),
    .cnt_jumps       (cnt_jumps),
    .cnt_snaps       (cnt_snaps)
  );

  // --------------------------------------------------------------------------
  // Network time capture and timebase
  // --------------------------------------------------------------------------
  logic [39:0] snap_sec;
  logic [27:0] snap_cyc;
  logic        snap_tgl;
  tb_t         tb_word;
  tb_t         tb_prev;
  logic        age_tick;

  tsu_netcap u_netcap (
    .clk      (net_mclk),
    .rst_n    (net_rst_int_n),
    .core_ok  (core_ok_net),
    .nt_sec   (nt_sec),
    .nt_cyc   (nt_cyc),
    .nt_valid (nt_valid),
    .k_core   (tb_k),
    .snap_sec (snap_sec),
    .snap_cyc (snap_cyc),
    .snap_tgl (snap_tgl)
  );

  tsu_timebase u_timebase (
    .clk          (core_mclk),
    .rst_n        (core_rst_int_n),
    .net_ok       (net_ok_core),
    .snap_sec     (snap_sec),
    .snap_cyc     (snap_cyc),
    .snap_tgl     (snap_tgl),
    .kp           (tb_kp),
    .ki           (tb_ki),
    .kt           (tb_kt),
    .limit        (tb_limit),
    .comp         (tb_comp),
    .load_pending (tb_load_pending),
    .load_done    (tb_load_done),
    .trim_word    (trim_word),
    .incr         (tb_incr),
    .err          (tb_err),
    .locked       (tb_locked),
    .now_sec      (tb_now_sec),
    .now_cyc      (tb_now_cyc),
    .now_frac     (tb_now_frac),
    .tb_word      (tb_word),
    .tb_prev      (tb_prev),
    .age_tick     (age_tick),
    .jump         (cnt_jumps),
    .snap_used    (cnt_snaps)
  );

  // --------------------------------------------------------------------------
  // Channel front ends and rings
  // --------------------------------------------------------------------------
  logic [CHANNELS-1:0]    fe_ev_valid;
  event_t                 fe_ev [CHANNELS];
  logic [CHANNELS*24-1:0] fe_wcnt_next;
  logic [CHANNELS*9-1:0]  fe_since_next;
  logic [CHANNELS-1:0]    ring_csb1;
  logic [8:0]             ring_addr1;
  logic [CHANNELS*32-1:0] ring_dout1;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_ch
    logic        ram_csb0;
    logic [8:0]  ram_addr0;
    logic [31:0] ram_din0;

    tsu_fe u_fe (
      .clk       (core_mclk),
      .gclk      (fe_gclk[c]),
      .rst_n     (core_rst_int_n),
      .fe_rst_n  (fe_rst_n[c]),
      .smp_s0    (smp_data[24*c +: 12]),
      .smp_s1    (smp_data[24*c+12 +: 12]),
      .smp_valid (smp_valid),
      .thr       (ch_thr[12*c +: 12]),
      .holdoff   (ch_holdoff[8*c +: 8]),
      .bl_shift  (bl_shift),
      .ram_csb0  (ram_csb0),
      .ram_addr0 (ram_addr0),
      .ram_din0  (ram_din0),
      .wcnt_next  (fe_wcnt_next[24*c +: 24]),
      .since_next (fe_since_next[9*c +: 9]),
      .ev_valid  (fe_ev_valid[c]),
      .ev        (fe_ev[c])
    );

    tsu_ring_ram u_ring (
      .clk0  (fe_gclk[c]),
      .csb0  (ram_csb0),
      .addr0 (ram_addr0),
      .din0  (ram_din0),
      .clk1  (ro_gclk),
      .csb1  (ring_csb1[c]),
      .addr1 (ring_addr1),
      .dout1 (ring_dout1[32*c +: 32])
    );
  end

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------
  logic       mg_valid;
  merged_t    mg_ev;
  logic [2:0] mg_ch;

  tsu_merge u_merge (
    .clk        (core_mclk),
    .rst_n      (core_rst_int_n),
    .ev_valid   (fe_ev_valid),
    .ev         (fe_ev),
    .tb_word    (tb_word),
    .tb_prev    (tb_prev),
    .out_valid  (mg_valid),
    .out_ev     (mg_ev),
    .out_ch     (mg_ch),
    .cnt_qin    (cnt_qin),
    .cnt_drop   (cnt_drop),
    .cnt_merged (cnt_merged)
  );

  // --------------------------------------------------------------------------
  // Coincidence
  // --------------------------------------------------------------------------
  logic         acc_valid;
  logic [127:0] acc_hdr;
  logic         acc_pop;

  tsu_coinc #(
    .DEPTH (COINC_DEPTH)
  ) u_coinc (
    .clk            (core_mclk),
    .gclk           (coinc_gclk),
    .rst_n          (core_rst_int_n),
    .clk_en         (coinc_clk_en),
    .in_valid       (mg_valid),
    .in_ev          (mg_ev),
    .in_ch          (mg_ch),
    .link_in_data   (link_in_data),
    .link_in_valid  (link_in_valid),
    .link_out_data  (link_out_data),
    .link_out_valid (link_out_valid),
    .win            (coinc_win),
    .accept_all     (accept_all),
    .age_tick       (age_tick),
    .acc_valid      (acc_valid),
    .acc_hdr        (acc_hdr),
    .acc_pop        (acc_pop),
    .cnt_link_in    (cnt_link_in),
    .cnt_accept_bits (cnt_accept_bits),
    .cnt_hdr_lost   (cnt_hdr_lost)
  );

  // --------------------------------------------------------------------------
  // Header FIFO and readout
  // --------------------------------------------------------------------------
  logic        hdr_csb0;
  logic [7:0]  hdr_addr0;
  logic [63:0] hdr_din0;
  logic        hdr_csb1;
  logic [7:0]  hdr_addr1;
  logic [63:0] hdr_dout1;

  tsu_readout u_readout (
    .clk          (core_mclk),
    .gclk         (ro_gclk),
    .rst_n        (core_rst_int_n),
    .clk_en       (ro_clk_en),
    .acc_valid    (acc_valid),
    .acc_hdr      (acc_hdr),
    .acc_pop      (acc_pop),
    .hdr_csb0     (hdr_csb0),
    .hdr_addr0    (hdr_addr0),
    .hdr_din0     (hdr_din0),
    .hdr_csb1     (hdr_csb1),
    .hdr_addr1    (hdr_addr1),
    .hdr_dout1    (hdr_dout1),
    .ring_csb1    (ring_csb1),
    .ring_addr1   (ring_addr1),
    .ring_dout1   (ring_dout1),
    .wcnt_next    (fe_wcnt_next),
    .since_next   (fe_since_next),
    .ch_en        (ch_en),
    .pre          (ro_pre),
    .len          (ro_len),
    .ro_data      (ro_data),
    .ro_valid     (ro_valid),
    .ro_last      (ro_last),
    .ro_ready     (ro_ready),
    .cnt_captures (cnt_captures),
    .cnt_trunc    (cnt_trunc)
  );

  for (genvar h = 0; h < 2; h++) begin : g_hdr
    tsu_hdr_ram u_hdr (
      .clk0  (ro_gclk),
      .csb0  (hdr_csb0),
      .addr0 (hdr_addr0),
      .din0  (hdr_din0[32*h +: 32]),
      .clk1  (ro_gclk),
      .csb1  (hdr_csb1),
      .addr1 (hdr_addr1),
      .dout1 (hdr_dout1[32*h +: 32])
    );
  end

  // --------------------------------------------------------------------------
  // Scan ports, stitched after synthesis
  // --------------------------------------------------------------------------
  assign scan_out = '0;

endmodule
