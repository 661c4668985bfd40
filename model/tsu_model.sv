// ============================================================================
// tsu_model.sv : cycle-accurate reference model of tsu
// ============================================================================

module tsu_model #(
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

  // ==========================================================================
  // Constants and records
  // ==========================================================================
  localparam int          CHANNELS       = 8;
  localparam int          QUEUE_DEPTH    = 4;
  localparam int          ACCQ_DEPTH     = 4;
  localparam int          HDR_SLOTS      = 128;
  localparam int          DEPTH          = COINC_DEPTH;
  localparam logic [23:0] INCR_NOMINAL   = 24'hC00000;
  localparam logic [27:0] CYCLES_PER_SEC = 28'd62_500_000;
  localparam logic [19:0] TRIM_CENTER    = 20'h80000;
  localparam logic [31:0] BLOCK_ID       = 32'h5453_5501;
  localparam longint      ERR_MAX        = 64'sd2147483647;
  localparam longint      ERR_MIN        = -64'sd2147483648;

  typedef struct packed {
    logic [39:0] sec;
    logic [27:0] cyc;
    logic [23:0] frac;
    logic [27:0] lin;
  } tb_time_t;

  typedef struct packed {
    logic        valid;
    logic [2:0]  channel;
    logic [7:0]  stamp;
    logic [4:0]  sub;
    logic [39:0] sec;
    logic [27:0] cyc;
    logic [23:0] frac;
    logic [11:0] amp;
    logic [23:0] pos;
    logic [35:0] coinc;
  } event_t;

  typedef enum logic [3:0] {
    RO_IDLE, RO_HA, RO_HB, RO_SH0, RO_SH1, RO_RL, RO_RH, RO_RW, RO_SD, RO_ST
  } ro_state_t;

  typedef enum logic [2:0] {
    AHB_IDLE, AHB_FABRIC, AHB_ERR1, AHB_ERR2, AHB_CORE1, AHB_WAIT
  } ahb_state_t;

  assign scan_out = 8'h00;

  // ==========================================================================
  // Time and header functions
  // ==========================================================================
  function automatic logic [27:0] linear_count(logic [39:0] sec, logic [27:0] cyc);
    longint low_sec;
    longint total;
    low_sec = longint'(sec[27:0]);
    total   = low_sec * longint'(CYCLES_PER_SEC) + longint'(cyc);
    return total[27:0];
  endfunction

  // add a few cycles with rollover into the seconds
  function automatic tb_time_t add_cycles(tb_time_t t, logic [1:0] count);
    tb_time_t result;
    logic [28:0] sum;
    result = t;
    sum    = {1'b0, t.cyc} + 29'(count);
    if (sum >= {1'b0, CYCLES_PER_SEC}) begin
      result.cyc = 28'(sum - {1'b0, CYCLES_PER_SEC});
      result.sec = t.sec + 40'd1;
    end else begin
      result.cyc = sum[27:0];
    end
    return result;
  endfunction

  function automatic tb_time_t advance(tb_time_t t, logic [23:0] step);
    tb_time_t    result;
    logic [24:0] sum;
    result      = t;
    sum         = {1'b0, t.frac} + {1'b0, step};
    result.frac = sum[23:0];
    if (sum[24]) begin
      result.lin = t.lin + 28'd1;
      if (t.cyc == CYCLES_PER_SEC - 28'd1) begin
        result.cyc = 28'd0;
        result.sec = t.sec + 40'd1;
      end else begin
        result.cyc = t.cyc + 28'd1;
      end
    end
    return result;
  endfunction

  // Returns {out of range, e}. The seconds difference is taken without
  // wrapping, and its sign picks the saturated value.
  function automatic logic [32:0] snapshot_error(tb_time_t p, tb_time_t t);
    longint ds;
    longint dc;
    longint e;
    ds = longint'(p.sec) - longint'(t.sec);
    if (ds < -1 || ds > 1)
      return {1'b1, (ds < 0) ? 32'h8000_0000 : 32'h7FFF_FFFF};
    dc = longint'(p.cyc) - longint'(t.cyc) + ds * longint'(CYCLES_PER_SEC);
    e  = dc * 64'sd16777216 + longint'(p.frac) - longint'(t.frac);
    if (e < ERR_MIN || e > ERR_MAX)
      return {1'b1, (e < 0) ? 32'h8000_0000 : 32'h7FFF_FFFF};
    return {1'b0, e[31:0]};
  endfunction

  function automatic logic coinc_match(logic [35:0] a, logic [35:0] b, logic [15:0] window);
    logic [35:0] diff;
    longint      distance;
    diff     = a - b;
    distance = diff[35] ? longint'(diff) - (64'sd1 <<< 36) : longint'(diff);
    return (distance >= -longint'(window)) && (distance <= longint'(window));
  endfunction

  // head a leaves before head b
  function automatic logic precedes(event_t a, event_t b);
    logic [7:0] delta;
    delta = a.stamp - b.stamp;
    return (delta >= 8'd128) || (delta == 8'd0 && a.sub < b.sub);
  endfunction

  function automatic logic [63:0] header_h0(event_t e);
    return {e.sec, e.cyc[27:4]};
  endfunction

  function automatic logic [63:0] header_h1(event_t e);
    return {e.cyc[3:0], e.frac[23:8], e.sub, e.channel, e.amp, e.pos};
  endfunction

  function automatic logic core_mapped(logic [11:0] addr);
    if (addr >= 12'h040 && addr <= 12'h078) return 1'b1;
    if (addr >= 12'h080 && addr <= 12'h09C) return 1'b1;
    if (addr >= 12'h100 && addr <= 12'h15C) return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Resets and domain views
  // ==========================================================================
  logic [3:0] core_hold;
  logic [3:0] net_hold;
  logic [3:0] fab_hold;
  logic       core_rst_int_n;
  logic       net_rst_int_n;
  logic       fab_rst_int_n;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_hold      <= 4'd0;
      core_rst_int_n <= 1'b0;
    end else if (!core_rst_int_n) begin
      core_hold <= core_hold + 4'd1;
      if (core_hold == 4'd9)
        core_rst_int_n <= 1'b1;
    end
  end

  always_ff @(posedge net_clk or negedge net_rst_n) begin
    if (!net_rst_n) begin
      net_hold      <= 4'd0;
      net_rst_int_n <= 1'b0;
    end else if (!net_rst_int_n) begin
      net_hold <= net_hold + 4'd1;
      if (net_hold == 4'd9)
        net_rst_int_n <= 1'b1;
    end
  end

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_hold      <= 4'd0;
      fab_rst_int_n <= 1'b0;
    end else if (!fab_rst_int_n) begin
      fab_hold <= fab_hold + 4'd1;
      if (fab_hold == 4'd9)
        fab_rst_int_n <= 1'b1;
    end
  end

  // two receiving-clock registers per view
  logic [1:0] core_view_net;
  logic [1:0] core_view_fab;
  logic [1:0] net_view_core;
  logic [1:0] fab_view_core;

  always_ff @(posedge core_clk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      core_view_net <= 2'b00;
      core_view_fab <= 2'b00;
    end else begin
      core_view_net <= {core_view_net[0], net_rst_int_n};
      core_view_fab <= {core_view_fab[0], fab_rst_int_n};
    end
  end

  always_ff @(posedge net_clk or negedge net_rst_int_n) begin
    if (!net_rst_int_n)
      net_view_core <= 2'b00;
    else
      net_view_core <= {net_view_core[0], core_rst_int_n};
  end

  always_ff @(posedge fab_clk or negedge fab_rst_int_n) begin
    if (!fab_rst_int_n)
      fab_view_core <= 2'b00;
    else
      fab_view_core <= {fab_view_core[0], core_rst_int_n};
  end

  wire core_net_ok = core_view_net[1];
  wire core_fab_ok = core_view_fab[1];
  wire net_core_ok = net_view_core[1];
  wire fab_core_ok = fab_view_core[1];

  // ==========================================================================
  // Core registers (declared ahead of their users)
  // ==========================================================================
  logic [7:0]  ch_en;
  logic [3:0]  bl_shift;
  logic        tb_load;
  logic [3:0]  tb_k;
  logic [3:0]  tb_kp;
  logic [3:0]  tb_ki;
  logic [3:0]  tb_kt;
  logic [30:0] tb_limit;
  logic [25:0] tb_comp;
  logic [15:0] coinc_win;
  logic        accept_all;
  logic [8:0]  ro_pre;
  logic [7:0]  ro_len;
  logic [11:0] ch_thr     [CHANNELS];
  logic [7:0]  ch_holdoff [CHANNELS];

  // ==========================================================================
  // Network capture
  // ==========================================================================
  logic [39:0] nt_sec_q;
  logic [27:0] nt_cyc_q;
  logic        nt_valid_q;
  logic [3:0]  net_k_sync1;
  logic [3:0]  net_k;
  logic        snap_toggle;
  logic [39:0] snap_sec;
  logic [27:0] snap_cyc;
  logic [14:0] snap_mask;
  logic [1:0]  snap_gap;
  logic        snap_take;

  assign snap_mask = 15'((32'd1 << net_k) - 32'd1);

  // A snapshot is taken no sooner than four network cycles after the one
  // before, so the core has copied it before it is replaced, whatever steps
  // network time makes.
  assign snap_take = nt_valid_q && (nt_cyc_q[14:0] & snap_mask) == 15'd0 && snap_gap == 2'd3;

  // The K copies reset to 4, the reset value of TB_CTRL.K, so that the
  // snapshot rate never exceeds the K >= 4 limit.
  always_ff @(posedge net_clk or negedge net_rst_int_n) begin
    if (!net_rst_int_n) begin
      nt_sec_q    <= 40'd0;
      nt_cyc_q    <= 28'd0;
      nt_valid_q  <= 1'b0;
      net_k_sync1 <= 4'd4;
      net_k       <= 4'd4;
      snap_gap    <= 2'd3;
    end else begin
      nt_sec_q    <= nt_sec;
      nt_cyc_q    <= nt_cyc;
      nt_valid_q  <= nt_valid;
      net_k_sync1 <= tb_k;
      net_k       <= net_k_sync1;
      if (snap_take)
        snap_gap <= 2'd0;
      else if (snap_gap != 2'd3)
        snap_gap <= snap_gap + 2'd1;
    end
  end

  // The core domain reads the toggle, so it is cleared at clock edges while
  // this domain is in reset or sees the core domain in reset.
  always_ff @(posedge net_clk) begin
    if (!net_rst_int_n || !net_core_ok)
      snap_toggle <= 1'b0;
    else if (snap_take)
      snap_toggle <= ~snap_toggle;
  end

  // snapshot register has no reset
  always_ff @(posedge net_clk) begin
    if (net_rst_int_n && snap_take) begin
      snap_sec <= nt_sec_q;
      snap_cyc <= nt_cyc_q;
    end
  end

  // ==========================================================================
  // Timebase
  // ==========================================================================
  tb_time_t           tb_now;
  logic [23:0]        incr;
  logic signed [31:0] integrator;
  logic [15:0]        cycle_count;
  logic [31:0]        tb_err;
  logic               tb_locked;
  logic               snap_t1;
  logic               snap_t2;
  logic               snap_t3;
  logic               use_stage1;
  logic               use_stage2;
  logic               use_stage3;
  tb_time_t           snap_copy;
  tb_time_t           snap_target;
  tb_time_t           snap_jump_time;
  logic [31:0]        snap_err;
  logic               snap_jump;

  wire tb_use_snapshot = core_net_ok && (snap_t2 != snap_t3);
  wire tb_jump_now     = use_stage3 && snap_jump;

  always_ff @(posedge core_clk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      tb_now         <= '0;
      incr           <= INCR_NOMINAL;
      integrator     <= '0;
      trim_word      <= TRIM_CENTER;
      cycle_count    <= '0;
      tb_err         <= '0;
      tb_locked      <= 1'b0;
      snap_t1        <= 1'b0;
      snap_t2        <= 1'b0;
      snap_t3        <= 1'b0;
      use_stage1     <= 1'b0;
      use_stage2     <= 1'b0;
      use_stage3     <= 1'b0;
      snap_copy      <= '0;
      snap_target    <= '0;
      snap_jump_time <= '0;
      snap_err       <= '0;
      snap_jump      <= 1'b0;
    end else begin : timebase
      logic [32:0]    checked;
      logic [31:0]    magnitude;
      logic [25:0]    frac_sum;
      tb_time_t       target;
      longint         sum;
      longint         step;

      cycle_count <= cycle_count + 16'd1;

      // toggle crossing
      snap_t1 <= snap_toggle & core_net_ok;
      snap_t2 <= snap_t1;
      snap_t3 <= core_net_ok ? snap_t2 : 1'b0;

      // u: copy the snapshot
      use_stage1 <= tb_use_snapshot;
      if (tb_use_snapshot) begin
        snap_copy.sec  <= snap_sec;
        snap_copy.cyc  <= snap_cyc;
        snap_copy.frac <= 24'd0;
        snap_copy.lin  <= 28'd0;
      end

      // u+1: P = S + TB_COMP
      use_stage2 <= use_stage1;
      if (use_stage1) begin
        target      = add_cycles(snap_copy, tb_comp[25:24]);
        target.frac = tb_comp[23:0];
        snap_target <= target;
      end

      // u+2: error, jump decision and P2
      use_stage3 <= use_stage2;
      if (use_stage2) begin
        checked   = snapshot_error(snap_target, tb_now);
        magnitude = checked[31] ? -checked[31:0] : checked[31:0];
        snap_err  <= checked[31:0];
        snap_jump <= checked[32] || (magnitude > {1'b0, tb_limit}) || tb_load;
        frac_sum    = {2'b00, snap_target.frac} + {1'b0, incr, 1'b0};
        target      = add_cycles(snap_target, frac_sum[25:24]);
        target.frac = frac_sum[23:0];
        target.lin  = linear_count(target.sec, target.cyc);
        snap_jump_time <= target;
      end

      // u+3: jump or filter update
      if (use_stage3 && snap_jump) begin
        tb_now <= snap_jump_time;
      end else begin
        tb_now <= advance(tb_now, incr);
      end

      // TB_ERR and LOCKED change with TB_SNAPS at u+3, not when e is formed.
      if (use_stage3) begin
        tb_err    <= snap_err;
        magnitude = snap_err[31] ? -snap_err : snap_err;
        tb_locked <= !snap_jump && (magnitude < 32'h0080_0000);
      end

      // filter gains of cycle u+3
      if (use_stage3 && !snap_jump) begin
        sum = longint'(integrator) + longint'($signed(snap_err));
        if (sum > ERR_MAX)
          sum = ERR_MAX;
        if (sum < ERR_MIN)
          sum = ERR_MIN;
        integrator <= 32'(sum);

        step = longint'(INCR_NOMINAL) + (longint'($signed(snap_err)) >>> tb_kp) + (sum >>> tb_ki);
        if (step < 0)
          step = 0;
        if (step > 64'sh00FF_FFFF)
          step = 64'sh00FF_FFFF;
        incr <= step[23:0];

        step = longint'(TRIM_CENTER) + (sum >>> tb_kt);
        if (step < 0)
          step = 0;
        if (step > 64'sh000F_FFFF)
          step = 64'sh000F_FFFF;
        trim_word <= step[19:0];
      end
    end
  end

  // ==========================================================================
  // Front ends and rings
  // ==========================================================================
  // Stage k holds the event of word t in cycle t+k. Stage 7 is the queue
  // input and is not cleared by CH_EN.
  event_t             fe_stage      [CHANNELS][1:7];
  logic [19:0]        fe_base       [CHANNELS];
  logic [7:0]         fe_holdcount  [CHANNELS];
  logic               fe_started    [CHANNELS];
  logic               fe_prev_valid [CHANNELS];
  logic signed [12:0] fe_prev_y1    [CHANNELS];
  logic [31:0]        ring_word1    [CHANNELS];
  logic [31:0]        ring_word2    [CHANNELS];
  logic               ring_pend1    [CHANNELS];
  logic               ring_pend2    [CHANNELS];
  logic [23:0]        wcnt          [CHANNELS];
  logic [8:0]         since         [CHANNELS];
  logic [31:0]        ring          [CHANNELS][512];
  tb_time_t           tb_prev;
  logic [7:0]         stamp_prev;

  always_ff @(posedge core_clk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      tb_prev    <= '0;
      stamp_prev <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 1; k <= 7; k++)
          fe_stage[c][k] <= '0;
        fe_base[c]       <= '0;
        fe_holdcount[c]  <= '0;
        fe_started[c]    <= 1'b0;
        fe_prev_valid[c] <= 1'b0;
        fe_prev_y1[c]    <= '0;
        ring_word1[c]    <= '0;
        ring_word2[c]    <= '0;
        ring_pend1[c]    <= 1'b0;
        ring_pend2[c]    <= 1'b0;
        wcnt[c]          <= '0;
        since[c]         <= '0;
      end
    end else begin : front_end
      int          s0;
      int          s1;
      int          y0;
      int          y1;
      int          ya;
      int          yb;
      int          thr;
      int          mean;
      int          base;
      int          fine;
      logic [7:0]  hold0;
      logic        cross_a;
      logic        cross_b;
      logic        accepted;
      logic [20:0] delta;
      event_t      found;
      tb_time_t    when;

      tb_prev    <= tb_now;
      stamp_prev <= cycle_count[7:0];

      for (int c = 0; c < CHANNELS; c++) begin
        fe_stage[c][7] <= fe_stage[c][6];

        if (!ch_en[c]) begin
          // restart keeps the ring and wcnt
          for (int k = 1; k <= 6; k++)
            fe_stage[c][k].valid <= 1'b0;
          fe_base[c]       <= '0;
          fe_holdcount[c]  <= '0;
          fe_started[c]    <= 1'b0;
          fe_prev_valid[c] <= 1'b0;
          fe_prev_y1[c]    <= '0;
          ring_pend1[c]    <= 1'b0;
          ring_pend2[c]    <= 1'b0;
          since[c]         <= '0;
        end else begin
          // event pipeline, pos taken with the ring write
          for (int k = 2; k <= 6; k++)
            fe_stage[c][k] <= fe_stage[c][k-1];
          fe_stage[c][3].pos <= wcnt[c];

          // ring write of word t-2
          if (ring_pend2[c]) begin
            ring[c][wcnt[c][8:0]] <= ring_word2[c];
            wcnt[c] <= wcnt[c] + 24'd1;
            if (since[c] != 9'd511)
              since[c] <= since[c] + 9'd1;
          end
          ring_word2[c] <= ring_word1[c];
          ring_pend2[c] <= ring_pend1[c];

          // baseline and crossing
          // After a restart the first valid word computes y1 with the cleared
          // baseline (0), and that y1 is pair A of the next word.
          s0       = int'(smp_data[24*c +: 12]);
          s1       = int'(smp_data[24*c+12 +: 12]);
          base     = int'(fe_base[c]);
          y0       = s0 - int'(fe_base[c][19:8]);
          y1       = s1 - int'(fe_base[c][19:8]);
          mean     = (s0 + s1) * 128;
          thr      = int'(ch_thr[c]);
          hold0    = fe_holdcount[c];
          accepted = 1'b0;
          cross_a  = 1'b0;
          cross_b  = 1'b0;
          found    = '0;

          if (smp_valid) begin
            if (!fe_started[c]) begin
              fe_base[c]    <= 20'(mean);
              fe_started[c] <= 1'b1;
            end else begin
              cross_a = fe_prev_valid[c] && (int'(fe_prev_y1[c]) < thr) && (thr <= y0);
              cross_b = (y0 < thr) && (thr <= y1);
              if ((cross_a || cross_b) && hold0 == 8'd0) begin
                accepted        = 1'b1;
                fe_holdcount[c] <= ch_holdoff[c];
              end else if (hold0 != 8'd0) begin
                fe_holdcount[c] <= hold0 - 8'd1;
              end
              if (hold0 == 8'd0 && !accepted) begin
                delta      = 21'(mean - base);
                fe_base[c] <= 20'(base + (int'($signed(delta)) >>> bl_shift));
              end
            end
            fe_prev_valid[c] <= 1'b1;
            fe_prev_y1[c]    <= 13'(y1);
          end else begin
            fe_prev_valid[c] <= 1'b0;
          end

          // event record
          if (accepted) begin
            if (cross_a) begin
              ya          = int'(fe_prev_y1[c]);
              yb          = y0;
              when        = tb_prev;
              found.stamp = stamp_prev;
            end else begin
              ya          = y0;
              yb          = y1;
              when        = tb_now;
              found.stamp = cycle_count[7:0];
            end
            fine = (16 * (thr - ya)) / (yb - ya);
            if (fine > 15)
              fine = 15;
            found.valid   = 1'b1;
            found.channel = 3'(c);
            found.sub     = {cross_a, 4'(fine)};
            found.sec     = when.sec;
            found.cyc     = when.cyc;
            found.frac    = when.frac;
            found.amp     = 12'(yb);
            found.coinc   = {when.lin, when.frac[23:16]} + 36'(6 * int'(found.sub));
          end
          fe_stage[c][1] <= found;

          ring_word1[c] <= {5'd0, hold0 != 8'd0, accepted, smp_valid,
                            smp_data[24*c+12 +: 12], smp_data[24*c +: 12]};
          ring_pend1[c] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Merge
  // ==========================================================================
  event_t     queue       [CHANNELS][QUEUE_DEPTH];
  logic [2:0] queue_count [CHANNELS];
  event_t     merge_out;
  logic       merge_any;
  logic [2:0] merge_pick;

  // equal keys leave in channel order
  always_comb begin
    merge_any  = 1'b0;
    merge_pick = 3'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (queue_count[c] != 3'd0) begin
        if (!merge_any || precedes(queue[c][0], queue[merge_pick][0]))
          merge_pick = 3'(c);
        merge_any = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      merge_out <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        queue_count[c] <= '0;
        for (int i = 0; i < QUEUE_DEPTH; i++)
          queue[c][i] <= '0;
      end
    end else begin : merge
      event_t     entries [QUEUE_DEPTH];
      int         count;

      merge_out.valid <= 1'b0;
      if (merge_any)
        merge_out <= queue[merge_pick][0];

      for (int c = 0; c < CHANNELS; c++) begin
        for (int i = 0; i < QUEUE_DEPTH; i++)
          entries[i] = queue[c][i];
        count = int'(queue_count[c]);

        // pop
        if (merge_any && merge_pick == 3'(c)) begin
          for (int i = 0; i < QUEUE_DEPTH - 1; i++)
            entries[i] = entries[i+1];
          count = count - 1;
        end

        // push unless full at the start of the cycle
        if (fe_stage[c][7].valid && queue_count[c] != 3'(QUEUE_DEPTH)) begin
          entries[count] = fe_stage[c][7];
          count = count + 1;
        end

        for (int i = 0; i < QUEUE_DEPTH; i++)
          queue[c][i] <= entries[i];
        queue_count[c] <= 3'(count);
      end
    end
  end

  // ==========================================================================
  // Link ports
  // ==========================================================================
  logic        remote_valid;
  logic [63:0] remote_data;

  always_ff @(posedge core_clk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      link_out_data  <= '0;
      link_out_valid <= 1'b0;
      remote_valid   <= 1'b0;
      remote_data    <= '0;
    end else begin
      link_out_valid <= merge_out.valid;
      if (merge_out.valid)
        link_out_data <= {merge_out.sec[12:0], merge_out.amp, merge_out.channel, merge_out.coinc};
      remote_valid <= link_in_valid;
      if (link_in_valid)
        remote_data <= link_in_data;
    end
  end

  // ==========================================================================
  // Coincidence
  // ==========================================================================
  event_t      local_entry   [DEPTH];
  logic        local_valid   [DEPTH];
  logic        local_accept  [DEPTH];
  logic        local_pending [DEPTH];
  logic [1:0]  local_age     [DEPTH];
  logic [35:0] remote_coinc  [DEPTH];
  logic        remote_live   [DEPTH];
  logic [1:0]  remote_age    [DEPTH];
  int          local_wp;
  int          remote_wp;
  event_t      accq          [ACCQ_DEPTH];
  logic [2:0]  accq_pushed;
  logic [2:0]  accq_popped;
  wire  [2:0]  accq_count = accq_pushed - accq_popped;

  logic        l_accept;
  logic        mark          [DEPTH];
  logic        move_valid;
  int          move_index;
  logic        header_lost;
  logic [5:0]  accept_total;

  // An expired entry (age 2) matches nothing, but a pending header it holds
  // still moves to the accept queue or is counted when lost.
  always_comb begin
    l_accept     = 1'b0;
    move_valid   = 1'b0;
    move_index   = 0;
    header_lost  = 1'b0;
    accept_total = 6'd0;

    // step 1
    if (merge_out.valid) begin
      if (accept_all)
        l_accept = 1'b1;
      if (remote_valid && coinc_match(merge_out.coinc, remote_data[35:0], coinc_win))
        l_accept = 1'b1;
      for (int i = 0; i < DEPTH; i++)
        if (remote_live[i] && remote_age[i] != 2'd2 &&
            coinc_match(merge_out.coinc, remote_coinc[i], coinc_win))
          l_accept = 1'b1;
    end

    // step 2
    for (int i = 0; i < DEPTH; i++)
      mark[i] = remote_valid && local_valid[i] && local_age[i] != 2'd2 && !local_accept[i] &&
                coinc_match(local_entry[i].coinc, remote_data[35:0], coinc_win);

    // step 4
    if (accq_count < 3'(ACCQ_DEPTH)) begin
      for (int k = DEPTH - 1; k >= 0; k--) begin
        if (local_valid[(local_wp + k) % DEPTH] && local_pending[(local_wp + k) % DEPTH]) begin
          move_valid = 1'b1;
          move_index = (local_wp + k) % DEPTH;
        end
      end
    end

    // step 5
    if (merge_out.valid) begin
      if (local_valid[local_wp] && local_pending[local_wp] &&
          !(move_valid && move_index == local_wp))
        header_lost = 1'b1;
      if (mark[local_wp])
        header_lost = 1'b1;
    end

    accept_total = 6'(l_accept);
    for (int i = 0; i < DEPTH; i++)
      accept_total = accept_total + 6'(mark[i]);
  end

  wire age_tick = (cycle_count[14:0] == 15'h7FFF);

  always_ff @(posedge core_clk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      local_wp    <= 0;
      remote_wp   <= 0;
      accq_pushed <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        local_entry[i]   <= '0;
        local_valid[i]   <= 1'b0;
        local_accept[i]  <= 1'b0;
        local_pending[i] <= 1'b0;
        local_age[i]     <= '0;
        remote_coinc[i]  <= '0;
        remote_live[i]   <= 1'b0;
        remote_age[i]    <= '0;
      end
      for (int i = 0; i < ACCQ_DEPTH; i++)
        accq[i] <= '0;
    end else begin
      // ageing
      if (age_tick) begin
        for (int i = 0; i < DEPTH; i++) begin
          if (local_age[i] != 2'd2)
            local_age[i] <= local_age[i] + 2'd1;
          if (remote_age[i] != 2'd2)
            remote_age[i] <= remote_age[i] + 2'd1;
        end
      end

      // late acceptances
      for (int i = 0; i < DEPTH; i++) begin
        if (mark[i]) begin
          local_accept[i]  <= 1'b1;
          local_pending[i] <= 1'b1;
        end
      end

      // move to the accept queue
      if (move_valid) begin
        local_pending[move_index] <= 1'b0;
        accq[accq_pushed[1:0]]    <= local_entry[move_index];
        accq_pushed               <= accq_pushed + 3'd1;
      end

      // store writes, only for a present L or R
      if (merge_out.valid) begin
        local_entry[local_wp]   <= merge_out;
        local_valid[local_wp]   <= 1'b1;
        local_accept[local_wp]  <= l_accept;
        local_pending[local_wp] <= l_accept;
        local_age[local_wp]     <= 2'd0;
        local_wp                <= (local_wp == DEPTH - 1) ? 0 : local_wp + 1;
      end
      if (remote_valid) begin
        remote_coinc[remote_wp] <= remote_data[35:0];
        remote_live[remote_wp]  <= 1'b1;
        remote_age[remote_wp]   <= 2'd0;
        remote_wp               <= (remote_wp == DEPTH - 1) ? 0 : remote_wp + 1;
      end
    end
  end

  // ==========================================================================
  // Header FIFO writer
  // ==========================================================================
  logic [63:0] hdr_mem [2*HDR_SLOTS];
  logic        writer_busy;
  event_t      writer_header;
  logic [6:0]  hdr_wp;
  logic [7:0]  hdr_stored;
  logic [7:0]  hdr_removed;
  wire  [7:0]  hdr_count = hdr_stored - hdr_removed;

  always_ff @(posedge core_clk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      writer_busy   <= 1'b0;
      writer_header <= '0;
      hdr_wp        <= '0;
      hdr_stored    <= '0;
      accq_popped   <= '0;
    end else if (writer_busy) begin
      hdr_mem[{hdr_wp, 1'b1}] <= header_h1(writer_header);
      hdr_wp      <= hdr_wp + 7'd1;
      hdr_stored  <= hdr_stored + 8'd1;
      writer_busy <= 1'b0;
    end else if (accq_count != 3'd0 && hdr_count < 8'(HDR_SLOTS)) begin
      hdr_mem[{hdr_wp, 1'b0}] <= header_h0(accq[accq_popped[1:0]]);
      writer_header <= accq[accq_popped[1:0]];
      accq_popped   <= accq_popped + 3'd1;
      writer_busy   <= 1'b1;
    end
  end

  // ==========================================================================
  // Readout
  // ==========================================================================
  ro_state_t   ro_state;
  logic [6:0]  hdr_rp;
  logic [63:0] read_h0;
  logic [63:0] read_h1;
  logic [31:0] read_low;
  logic [31:0] read_high;
  logic [23:0] cap_addr;
  logic [2:0]  cap_channel;
  logic [23:0] cap_pos;
  logic [7:0]  cap_len;
  logic [8:0]  cap_remain;
  logic        cap_trunc;
  logic        ro_capture_done;

  wire out_free = !ro_valid || ro_ready;

  always_ff @(posedge core_clk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      ro_state    <= RO_IDLE;
      hdr_rp      <= '0;
      hdr_removed <= '0;
      read_h0     <= '0;
      read_h1     <= '0;
      read_low    <= '0;
      read_high   <= '0;
      cap_addr    <= '0;
      cap_channel <= '0;
      cap_pos     <= '0;
      cap_len     <= '0;
      cap_remain  <= '0;
      cap_trunc   <= 1'b0;
      ro_data     <= '0;
      ro_valid    <= 1'b0;
      ro_last     <= 1'b0;
    end else begin : readout
      logic        load;
      logic [63:0] word;
      logic [23:0] distance;
      logic [8:0]  written;
      logic        wait_word;
      logic        read_word;
      logic [31:0] data;

      load = 1'b0;
      word = '0;

      // ring word judgement
      // since reads as 0 in a cycle with CH_EN low, because the front end is
      // held in reset during that cycle.
      distance  = wcnt[cap_channel] - 24'd1 - cap_addr;
      written   = ch_en[cap_channel] ? since[cap_channel] : 9'd0;
      wait_word = distance[23] && ch_en[cap_channel];
      read_word = !distance[23] && (distance < 24'(written));
      data      = read_word ? ring[cap_channel][cap_addr[8:0]] : 32'd0;

      case (ro_state)
        RO_IDLE: begin
          if (hdr_count != 8'd0) begin
            read_h0  <= hdr_mem[{hdr_rp, 1'b0}];
            ro_state <= RO_HA;
          end
        end

        RO_HA: begin
          read_h1  <= hdr_mem[{hdr_rp, 1'b1}];
          ro_state <= RO_HB;
        end

        RO_HB: begin
          hdr_rp      <= hdr_rp + 7'd1;
          hdr_removed <= hdr_removed + 8'd1;
          cap_channel <= read_h1[38:36];
          cap_pos     <= read_h1[23:0];
          cap_addr    <= read_h1[23:0] - 24'(ro_pre);
          cap_len     <= (ro_len == 8'd0) ? 8'd1 : ro_len;
          cap_remain  <= (ro_len == 8'd0) ? 9'd1 : 9'(ro_len);
          cap_trunc   <= 1'b0;
          ro_state    <= RO_SH0;
        end

        RO_SH0: begin
          if (out_free) begin
            load     = 1'b1;
            word     = read_h0;
            ro_state <= RO_SH1;
          end
        end

        RO_SH1: begin
          if (out_free) begin
            load     = 1'b1;
            word     = read_h1;
            ro_state <= RO_RL;
          end
        end

        RO_RL: begin
          if (!wait_word) begin
            read_low <= data;
            if (!read_word)
              cap_trunc <= 1'b1;
            cap_addr <= cap_addr + 24'd1;
            ro_state <= RO_RH;
          end
        end

        RO_RH: begin
          if (!wait_word) begin
            read_high <= data;
            if (!read_word)
              cap_trunc <= 1'b1;
            cap_addr <= cap_addr + 24'd1;
            ro_state <= RO_RW;
          end
        end

        RO_RW: begin
          ro_state <= RO_SD;
        end

        // SD stays put until the word is loaded
        RO_SD: begin
          if (out_free) begin
            load       = 1'b1;
            word       = {read_high, read_low};
            cap_remain <= cap_remain - 9'd1;
            ro_state   <= (cap_remain > 9'd1) ? RO_RL : RO_ST;
          end
        end

        RO_ST: begin
          if (out_free) begin
            load     = 1'b1;
            word     = {cap_trunc, cap_channel, cap_len, 28'd0, cap_pos};
            ro_state <= RO_IDLE;
          end
        end

        default: ro_state <= RO_IDLE;
      endcase

      // output register
      if (load) begin
        ro_data  <= word;
        ro_valid <= 1'b1;
        ro_last  <= (ro_state == RO_ST);
      end else if (ro_ready) begin
        ro_valid <= 1'b0;
      end
    end
  end

  assign ro_capture_done = (ro_state == RO_ST) && out_free;

  // ==========================================================================
  // Core register file and access handshake
  // ==========================================================================
  logic        req_toggle;
  logic [11:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        req_sync1;
  logic        req_sync2;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic [39:0] now_sec;
  logic [23:0] now_frac;
  logic [31:0] cnt_qin    [CHANNELS];
  logic [31:0] cnt_drop   [CHANNELS];
  logic [31:0] cnt_merged;
  logic [31:0] cnt_link_in;
  logic [31:0] cnt_accepted;
  logic [31:0] cnt_hdr_lost;
  logic [31:0] cnt_captures;
  logic [31:0] cnt_trunc;
  logic [31:0] cnt_tb_jumps;
  logic [31:0] cnt_tb_snaps;
  logic [31:0] core_rdata;

  wire access_now = core_fab_ok && (req_sync2 != ack_toggle);

  // register values of the cycle
  always_comb begin
    core_rdata = 32'd0;
    case (req_addr)
      12'h040: core_rdata = {24'd0, ch_en};
      12'h044: core_rdata = {28'd0, bl_shift};
      12'h048: core_rdata = {12'd0, tb_kt, tb_ki, tb_kp, tb_k, 3'd0, tb_load};
      12'h04C: core_rdata = {1'b0, tb_limit};
      12'h050: core_rdata = {6'd0, tb_comp};
      12'h054: core_rdata = {8'd0, incr};
      12'h058: core_rdata = tb_err;
      12'h05C: core_rdata = {31'd0, tb_locked};
      12'h060: core_rdata = {4'd0, tb_now.cyc};
      12'h064: core_rdata = now_sec[31:0];
      12'h068: core_rdata = {24'd0, now_sec[39:32]};
      12'h06C: core_rdata = {8'd0, now_frac};
      12'h070: core_rdata = {16'd0, coinc_win};
      12'h074: core_rdata = {31'd0, accept_all};
      12'h078: core_rdata = {8'd0, ro_len, 7'd0, ro_pre};
      12'h140: core_rdata = cnt_merged;
      12'h144: core_rdata = cnt_link_in;
      12'h148: core_rdata = cnt_accepted;
      12'h14C: core_rdata = cnt_hdr_lost;
      12'h150: core_rdata = cnt_captures;
      12'h154: core_rdata = cnt_trunc;
      12'h158: core_rdata = cnt_tb_jumps;
      12'h15C: core_rdata = cnt_tb_snaps;
      default: begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (req_addr == 12'h080 + 12'(4*c))
            core_rdata = {8'd0, ch_holdoff[c], 4'd0, ch_thr[c]};
          if (req_addr == 12'h100 + 12'(4*c))
            core_rdata = cnt_qin[c];
          if (req_addr == 12'h120 + 12'(4*c))
            core_rdata = cnt_drop[c];
        end
      end
    endcase
  end

  // The fabric reads the toggle and the read data. The toggle is cleared at
  // clock edges while this domain is in reset or sees the fabric domain in
  // reset, and the read data has no reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_int_n || !core_fab_ok)
      ack_toggle <= 1'b0;
    else if (access_now)
      ack_toggle <= req_sync2;
    if (core_rst_int_n && access_now && !req_write)
      ack_rdata <= core_rdata;
  end

  function automatic logic [31:0] count_next(logic [31:0] value, logic hit, logic [31:0] written,
                                             logic [31:0] increment);
    return (hit ? written : value) + increment;
  endfunction

  always_ff @(posedge core_clk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      req_sync1    <= 1'b0;
      req_sync2    <= 1'b0;
      now_sec      <= '0;
      now_frac     <= '0;
      ch_en        <= '0;
      bl_shift     <= 4'd6;
      tb_load      <= 1'b0;
      tb_k         <= 4'd4;
      tb_kp        <= 4'd6;
      tb_ki        <= 4'd10;
      tb_kt        <= 4'd8;
      tb_limit     <= 31'h0100_0000;
      tb_comp      <= 26'h3A0_0000;
      coinc_win    <= 16'h0100;
      accept_all   <= 1'b0;
      ro_pre       <= 9'h010;
      ro_len       <= 8'h10;
      cnt_merged   <= '0;
      cnt_link_in  <= '0;
      cnt_accepted <= '0;
      cnt_hdr_lost <= '0;
      cnt_captures <= '0;
      cnt_trunc    <= '0;
      cnt_tb_jumps <= '0;
      cnt_tb_snaps <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        ch_thr[c]     <= 12'h100;
        ch_holdoff[c] <= 8'h04;
        cnt_qin[c]    <= '0;
        cnt_drop[c]   <= '0;
      end
    end else begin : registers
      logic write;
      logic [31:0] wdata;

      // request crossing
      req_sync1 <= req_toggle & core_fab_ok;
      req_sync2 <= req_sync1;

      write = access_now && req_write;
      wdata = req_wdata;

      // read capture
      if (access_now && !req_write) begin
        if (req_addr == 12'h060) begin
          now_sec  <= tb_now.sec;
          now_frac <= tb_now.frac;
        end
      end

      // configuration writes
      if (write) begin
        case (req_addr)
          12'h040: ch_en      <= wdata[7:0];
          12'h044: bl_shift   <= wdata[3:0];
          12'h048: begin
            tb_k  <= (wdata[7:4] < 4'd4) ? 4'd4 : wdata[7:4];
            tb_kp <= wdata[11:8];
            tb_ki <= wdata[15:12];
            tb_kt <= wdata[19:16];
          end
          12'h04C: tb_limit   <= wdata[30:0];
          12'h050: tb_comp    <= wdata[25:0];
          12'h070: coinc_win  <= wdata[15:0];
          12'h074: accept_all <= wdata[0];
          12'h078: begin
            ro_pre <= wdata[8:0];
            ro_len <= wdata[23:16];
          end
          default: begin
            for (int c = 0; c < CHANNELS; c++) begin
              if (req_addr == 12'h080 + 12'(4*c)) begin
                ch_thr[c]     <= wdata[11:0];
                ch_holdoff[c] <= wdata[23:16];
              end
            end
          end
        endcase
      end

      // A LOAD written in the cycle of a jump stays pending, because it
      // arrived after the decision that is being applied.
      if (write && req_addr == 12'h048 && wdata[0])
        tb_load <= 1'b1;
      else if (tb_jump_now)
        tb_load <= 1'b0;

      // counters
      for (int c = 0; c < CHANNELS; c++) begin
        cnt_qin[c]  <= count_next(cnt_qin[c], write && req_addr == 12'h100 + 12'(4*c), wdata,
                                  32'(fe_stage[c][7].valid));
        cnt_drop[c] <= count_next(cnt_drop[c], write && req_addr == 12'h120 + 12'(4*c), wdata,
                                  32'(fe_stage[c][7].valid && queue_count[c] == 3'(QUEUE_DEPTH)));
      end
      cnt_merged   <= count_next(cnt_merged,   write && req_addr == 12'h140, wdata, 32'(merge_any));
      cnt_link_in  <= count_next(cnt_link_in,  write && req_addr == 12'h144, wdata, 32'(remote_valid));
      cnt_accepted <= count_next(cnt_accepted, write && req_addr == 12'h148, wdata, 32'(accept_total));
      cnt_hdr_lost <= count_next(cnt_hdr_lost, write && req_addr == 12'h14C, wdata, 32'(header_lost));
      cnt_captures <= count_next(cnt_captures, write && req_addr == 12'h150, wdata,
                                 32'(ro_capture_done));
      cnt_trunc    <= count_next(cnt_trunc,    write && req_addr == 12'h154, wdata,
                                 32'(ro_capture_done && cap_trunc));
      cnt_tb_jumps <= count_next(cnt_tb_jumps, write && req_addr == 12'h158, wdata, 32'(tb_jump_now));
      cnt_tb_snaps <= count_next(cnt_tb_snaps, write && req_addr == 12'h15C, wdata, 32'(use_stage3));
    end
  end

  // ==========================================================================
  // AHB-Lite slave
  // ==========================================================================
  ahb_state_t  ahb_state;
  logic        fab_write_pending;
  logic [31:0] scratch;
  logic [1:0]  ack_sync;

  always_ff @(posedge fab_clk or negedge fab_rst_int_n) begin
    if (!fab_rst_int_n) begin
      ahb_state         <= AHB_IDLE;
      ahb_hreadyout     <= 1'b1;
      ahb_hresp         <= 1'b0;
      ahb_hrdata        <= '0;
      fab_write_pending <= 1'b0;
      scratch           <= '0;
      ack_sync          <= 2'b00;
    end else begin : ahb
      logic take;
      logic error;

      ack_sync <= {ack_sync[0], ack_toggle & fab_core_ok};

      // Transfers are taken only while ahb_hreadyout is high, so a master
      // that drives ahb_hready high during a wait state is ignored.
      take  = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;
      error = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'b00) ||
              ((ahb_haddr >= 12'h040) ? (!core_mapped(ahb_haddr) || !fab_core_ok)
                                      : (ahb_haddr > 12'h008));

      case (ahb_state)
        AHB_IDLE, AHB_FABRIC, AHB_ERR2: begin
          // fabric write data phase
          if (ahb_state == AHB_FABRIC && fab_write_pending)
            scratch <= ahb_hwdata;
          fab_write_pending <= 1'b0;

          // address phase
          if (take && error) begin
            ahb_state     <= AHB_ERR1;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b1;
          end else if (take && ahb_haddr < 12'h040) begin
            ahb_state     <= AHB_FABRIC;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
            if (ahb_hwrite) begin
              fab_write_pending <= (ahb_haddr == 12'h008);
            end else begin
              case (ahb_haddr)
                12'h000: ahb_hrdata <= BLOCK_ID;
                12'h004: ahb_hrdata <= {31'd0, fab_core_ok};
                default: ahb_hrdata <= (ahb_state == AHB_FABRIC && fab_write_pending) ? ahb_hwdata
                                                                                        : scratch;
              endcase
            end
          end else if (take) begin
            ahb_state     <= AHB_CORE1;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b0;
            req_addr      <= ahb_haddr;
            req_write     <= ahb_hwrite;
          end else begin
            ahb_state     <= AHB_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
          end
        end

        AHB_ERR1: begin
          ahb_state     <= AHB_ERR2;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b1;
        end

        AHB_CORE1: begin
          req_wdata <= ahb_hwdata;
          if (!fab_core_ok) begin
            ahb_state     <= AHB_ERR1;
            ahb_hresp     <= 1'b1;
          end else begin
            ahb_state     <= AHB_WAIT;
          end
        end

        AHB_WAIT: begin
          if (!fab_core_ok) begin
            ahb_state     <= AHB_ERR1;
            ahb_hresp     <= 1'b1;
          end else if (ack_sync[1] == req_toggle) begin
            if (!req_write)
              ahb_hrdata  <= ack_rdata;
            ahb_state     <= AHB_IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end

        default: begin
          ahb_state     <= AHB_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
        end
      endcase
    end
  end

  // The core domain reads the toggle and the held request (address, write
  // flag and data, which are written above and have no reset). The toggle is
  // cleared at clock edges while this domain is in reset or sees the core
  // domain in reset, as the snapshot toggle is.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_int_n || !fab_core_ok)
      req_toggle <= 1'b0;
    else if (ahb_state == AHB_CORE1)
      req_toggle <= ~req_toggle;
  end

endmodule
