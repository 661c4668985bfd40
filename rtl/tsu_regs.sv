// ============================================================================
// tsu_regs.sv : core register file and event counters
// ============================================================================

module tsu_regs
  import tsu_pkg::*;
#(
  parameter int ACCEPT_BITS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   fab_ok,

  input  logic                   req_tgl,
  input  logic [11:0]            req_addr,
  input  logic                   req_write,
  input  logic [31:0]            req_wdata,
  output logic                   ack_tgl,
  output logic [31:0]            ack_rdata,

  output logic [CHANNELS-1:0]    ch_en,
  output logic [3:0]             bl_shift,
  output logic [CHANNELS*12-1:0] ch_thr,
  output logic [CHANNELS*8-1:0]  ch_holdoff,
  output logic                   tb_load_pending,
  input  logic                   tb_load_done,
  output logic [3:0]             tb_k,
  output logic [3:0]             tb_kp,
  output logic [3:0]             tb_ki,
  output logic [3:0]             tb_kt,
  output logic [30:0]            tb_limit,
  output logic [25:0]            tb_comp,
  output logic [15:0]            coinc_win,
  output logic                   accept_all,
  output logic [8:0]             ro_pre,
  output logic [7:0]             ro_len,

  input  logic [23:0]            tb_incr,
  input  logic [31:0]            tb_err,
  input  logic                   tb_locked,
  input  logic [39:0]            tb_now_sec,
  input  logic [27:0]            tb_now_cyc,
  input  logic [23:0]            tb_now_frac,

  input  logic [CHANNELS-1:0]    cnt_qin,
  input  logic [CHANNELS-1:0]    cnt_drop,
  input  logic                   cnt_merged,
  input  logic                   cnt_link_in,
  input  logic [ACCEPT_BITS-1:0] cnt_accept_bits,
  input  logic                   cnt_hdr_lost,
  input  logic                   cnt_captures,
  input  logic                   cnt_trunc,
  input  logic                   cnt_jumps,
  input  logic                   cnt_snaps
);

  // --------------------------------------------------------------------------
  // Register addresses (word index)
  // --------------------------------------------------------------------------
  localparam logic [9:0] W_CH_EN       = 10'h010;
  localparam logic [9:0] W_FE_CFG      = 10'h011;
  localparam logic [9:0] W_TB_CTRL     = 10'h012;
  localparam logic [9:0] W_TB_LIMIT    = 10'h013;
  localparam logic [9:0] W_TB_COMP     = 10'h014;
  localparam logic [9:0] W_TB_INCR     = 10'h015;
  localparam logic [9:0] W_TB_ERR      = 10'h016;
  localparam logic [9:0] W_TB_STATUS   = 10'h017;
  localparam logic [9:0] W_TB_NOW_CYC  = 10'h018;
  localparam logic [9:0] W_TB_NOW_SECL = 10'h019;
  localparam logic [9:0] W_TB_NOW_SECH = 10'h01A;
  localparam logic [9:0] W_TB_NOW_FRAC = 10'h01B;
  localparam logic [9:0] W_COINC_WIN   = 10'h01C;
  localparam logic [9:0] W_COINC_CTRL  = 10'h01D;
  localparam logic [9:0] W_RO_CFG      = 10'h01E;
  localparam logic [9:0] W_CH_CFG      = 10'h020;
  localparam logic [9:0] W_COUNTERS    = 10'h040;

  // counter order from address 0x100 on
  localparam int COUNTERS    = 2 * CHANNELS + 8;
  localparam int C_QIN       = 0;
  localparam int C_DROP      = CHANNELS;
  localparam int C_MERGED    = 2 * CHANNELS;
  localparam int C_LINK_IN   = C_MERGED + 1;
  localparam int C_ACCEPTED  = C_MERGED + 2;
  localparam int C_HDR_LOST  = C_MERGED + 3;
  localparam int C_CAPTURES  = C_MERGED + 4;
  localparam int C_TRUNC     = C_MERGED + 5;
  localparam int C_TB_JUMPS  = C_MERGED + 6;
  localparam int C_TB_SNAPS  = C_MERGED + 7;

  // --------------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------------
  logic       req_seen;
  logic       execute;
  logic       write_now;
  logic       read_now;
  logic [9:0] word;

  // The address and write flag are copied every cycle, without an enable.
  // They are taken in the address phase, a fabric cycle before the toggle
  // is launched, and held until the acknowledge, so the copy is settled by
  // the cycle that executes the request. The write data is launched with
  // the toggle and is read directly in that cycle, one cycle after the
  // toggle has passed u_req_sync, so it has a receiving cycle less the
  // clock skew. The long read logic starts from core registers.
  logic [11:0] addr_q;
  logic        write_q;
  logic [31:0] wdata;

  always_ff @(posedge clk) begin
    addr_q  <= req_addr;
    write_q <= req_write;
  end

  assign wdata = req_wdata;

  tsu_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_tgl & fab_ok),
    .q     (req_seen)
  );

  assign execute   = fab_ok && (req_seen != ack_tgl);
  assign write_now = execute && write_q;
  assign read_now  = execute && !write_q;
  assign word      = addr_q[11:2];

  // The fabric reads the toggle and the read data, so neither is cleared
  // asynchronously. The toggle clears on clock edges during reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !fab_ok)
      ack_tgl <= 1'b0;
    else if (execute)
      ack_tgl <= req_seen;
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  logic [11:0] thr     [CHANNELS];
  logic [7:0]  holdoff [CHANNELS];
  logic [3:0]  k_written;

  assign k_written = (wdata[7:4] < 4'd4) ? 4'd4 : wdata[7:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_en           <= '0;
      bl_shift        <= 4'd6;
      tb_load_pending <= 1'b0;
      tb_k            <= 4'h4;
      tb_kp           <= 4'h6;
      tb_ki           <= 4'hA;
      tb_kt           <= 4'h8;
      tb_limit        <= 31'h0100_0000;
      tb_comp         <= 26'h3A0_0000;
      coinc_win       <= 16'h0100;
      accept_all      <= 1'b0;
      ro_pre          <= 9'h010;
      ro_len          <= 8'h10;
    end else begin

      // load request, a write of 1 wins over completion
      if (write_now && word == W_TB_CTRL && wdata[0])
        tb_load_pending <= 1'b1;
      else if (tb_load_done)
        tb_load_pending <= 1'b0;

      if (write_now) begin
        case (word)
          W_CH_EN:      ch_en      <= wdata[CHANNELS-1:0];
          W_FE_CFG:     bl_shift   <= wdata[3:0];
          W_TB_CTRL: begin
            tb_k  <= k_written;
            tb_kp <= wdata[11:8];
            tb_ki <= wdata[15:12];
            tb_kt <= wdata[19:16];
          end
          W_TB_LIMIT:   tb_limit   <= wdata[30:0];
          W_TB_COMP:    tb_comp    <= wdata[25:0];
          W_COINC_WIN:  coinc_win  <= wdata[15:0];
          W_COINC_CTRL: accept_all <= wdata[0];
          W_RO_CFG: begin
            ro_pre <= wdata[8:0];
            ro_len <= wdata[23:16];
          end
          default: ;
        endcase
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_ch_cfg
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        thr[c]     <= 12'h100;
        holdoff[c] <= 8'h04;
      end else if (write_now && word == W_CH_CFG + 10'(c)) begin
        thr[c]     <= wdata[11:0];
        holdoff[c] <= wdata[23:16];
      end
    end

    assign ch_thr[12*c +: 12]    = thr[c];
    assign ch_holdoff[8*c +: 8]  = holdoff[c];
  end

  // --------------------------------------------------------------------------
  // Time latch
  // --------------------------------------------------------------------------
  logic [39:0] now_sec;
  logic [23:0] now_frac;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_sec  <= '0;
      now_frac <= '0;
    end else if (read_now && word == W_TB_NOW_CYC) begin
      now_sec  <= tb_now_sec;
      now_frac <= tb_now_frac;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [31:0] count     [COUNTERS];
  logic [4:0]  increment [COUNTERS];

  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      increment[C_QIN + i]  = {4'd0, cnt_qin[i]};
      increment[C_DROP + i] = {4'd0, cnt_drop[i]};
    end
    increment[C_MERGED]   = {4'd0, cnt_merged};
    increment[C_LINK_IN]  = {4'd0, cnt_link_in};
    increment[C_ACCEPTED] = '0;
    increment[C_HDR_LOST] = '0;
    increment[C_CAPTURES] = '0;
    increment[C_TRUNC]    = '0;
    increment[C_TB_JUMPS] = {4'd0, cnt_jumps};
    increment[C_TB_SNAPS] = {4'd0, cnt_snaps};
  end

  // The written value and its increments are formed apart from the count
  // path, so the address decode and the late increments only drive the final
  // select. The select is written as and-or to keep synthesis from sharing
  // one adder behind it.
  logic [31:0] wdata_plus_one;
  logic [31:0] count_shown [COUNTERS];

  assign wdata_plus_one = wdata + 32'd1;

  // ACCEPTED and HDR_LOST come from the end of the coincidence compare, and
  // CAPTURES and TRUNC from ro_ready, which arrives late at its port. Their
  // increments are registered and added one cycle later, and reads see the
  // sum, so the count a read returns is unchanged. ACCEPTED takes one bit
  // for each acceptance and counts them after the register, in groups of
  // four.
  logic [ACCEPT_BITS-1:0] accept_pending_bits;
  logic                   hdr_lost_pending;
  logic                   captures_pending;
  logic                   trunc_pending;
  logic [4:0]             accepted_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_pending_bits <= '0;
      hdr_lost_pending    <= 1'b0;
      captures_pending    <= 1'b0;
      trunc_pending       <= 1'b0;
    end else begin
      accept_pending_bits <= cnt_accept_bits;
      hdr_lost_pending    <= cnt_hdr_lost;
      captures_pending    <= cnt_captures;
      trunc_pending       <= cnt_trunc;
    end
  end

  always_comb begin
    accepted_pending = '0;
    for (int g = 0; g < ACCEPT_BITS / 4; g++) begin
      accepted_pending = accepted_pending
                       + 5'({2'b00, accept_pending_bits[4*g]}   + {2'b00, accept_pending_bits[4*g+1]}
                          + {2'b00, accept_pending_bits[4*g+2]} + {2'b00, accept_pending_bits[4*g+3]});
    end
  end

  if (ACCEPT_BITS >= 32) begin : g_accept_check
    $error("ACCEPT_BITS must stay below 32 for the split late counters");
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    logic [31:0] written_value;
    logic [31:0] counted_value;
    logic        written;

    assign written = write_now && word == W_COUNTERS + 10'(i);

    if (i == C_ACCEPTED || i == C_HDR_LOST || i == C_CAPTURES || i == C_TRUNC) begin : g_late
      logic [4:0]  pending;
      logic [6:0]  low_sum;
      logic [25:0] high_plus_one;

      assign pending = (i == C_ACCEPTED) ? accepted_pending
                     : (i == C_HDR_LOST) ? {4'd0, hdr_lost_pending}
                     : (i == C_CAPTURES) ? {4'd0, captures_pending}
                     :                     {4'd0, trunc_pending};

      // The pending count is added to the low six bits only, and their
      // carry selects the high part or its successor, so no 32-bit carry
      // chain lies ahead of the read select.
      assign low_sum         = {1'b0, count[i][5:0]} + {2'b00, pending};
      assign count_shown[i]  = {low_sum[6] ? high_plus_one : count[i][31:6], low_sum[5:0]};
      assign written_value   = wdata;
      assign counted_value   = count_shown[i];

      // The successor is formed from the count of the cycle before, so it is
      // stale in the cycle after a carry. It is never used there, because
      // the low part cannot carry twice running while a cycle adds at most
      // ACCEPT_BITS, which is below 32.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          high_plus_one <= 26'd1;
        else if (written)
          high_plus_one <= wdata[31:6] + 26'd1;
        else
          high_plus_one <= count[i][31:6] + 26'd1;
      end
    end else begin : g_single
      logic [31:0] count_plus_one;

      assign count_shown[i]  = count[i];
      assign count_plus_one  = count[i] + 32'd1;
      assign written_value   = increment[i][0] ? wdata_plus_one : wdata;
      assign counted_value   = increment[i][0] ? count_plus_one : count[i];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        count[i] <= '0;
      else
        count[i] <= (written_value & {32{written}}) | (counted_value & {32{!written}});
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  // The select is an and-or of one-hot word matches. Written as a case with
  // a loop in its default branch, it became a priority chain 32 muxes deep.
  logic [31:0] rdata;

  function automatic logic [31:0] pick(logic hit, logic [31:0] value);
    return value & {32{hit}};
  endfunction

  always_comb begin
    rdata = pick(word == W_CH_EN,       32'(ch_en))
          | pick(word == W_FE_CFG,      32'(bl_shift))
          | pick(word == W_TB_CTRL,     {12'd0, tb_kt, tb_ki, tb_kp, tb_k, 3'd0, tb_load_pending})
          | pick(word == W_TB_LIMIT,    32'(tb_limit))
          | pick(word == W_TB_COMP,     32'(tb_comp))
          | pick(word == W_TB_INCR,     32'(tb_incr))
          | pick(word == W_TB_ERR,      tb_err)
          | pick(word == W_TB_STATUS,   32'(tb_locked))
          | pick(word == W_TB_NOW_CYC,  32'(tb_now_cyc))
          | pick(word == W_TB_NOW_SECL, now_sec[31:0])
          | pick(word == W_TB_NOW_SECH, 32'(now_sec[39:32]))
          | pick(word == W_TB_NOW_FRAC, 32'(now_frac))
          | pick(word == W_COINC_WIN,   32'(coinc_win))
          | pick(word == W_COINC_CTRL,  32'(accept_all))
          | pick(word == W_RO_CFG,      {8'd0, ro_len, 7'd0, ro_pre});
    for (int c = 0; c < CHANNELS; c++)
      rdata = rdata | pick(word == W_CH_CFG + 10'(c), {8'd0, holdoff[c], 4'd0, thr[c]});
    for (int i = 0; i < COUNTERS; i++)
      rdata = rdata | pick(word == W_COUNTERS + 10'(i), count_shown[i]);
  end

  always_ff @(posedge clk) begin
    if (read_now)
      ack_rdata <= rdata;
  end

endmodule
