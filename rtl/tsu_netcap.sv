// ============================================================================
// tsu_netcap.sv : network time snapshot and toggle
// ============================================================================

module tsu_netcap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ok,
  input  logic [39:0] nt_sec,
  input  logic [27:0] nt_cyc,
  input  logic        nt_valid,
  input  logic [3:0]  k_core,
  output logic [39:0] snap_sec,
  output logic [27:0] snap_cyc,
  output logic        snap_tgl
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic [39:0] time_sec;
  logic [27:0] time_cyc;
  logic        time_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_sec   <= '0;
      time_cyc   <= '0;
      time_valid <= 1'b0;
    end else begin
      time_sec   <= nt_sec;
      time_cyc   <= nt_cyc;
      time_valid <= nt_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot interval
  // --------------------------------------------------------------------------
  // TB_CTRL.K resets to 4, so bit 2 passes a synchronizer that resets to one.
  logic [3:0]  k_net;
  logic [15:0] k_mask;
  logic        take;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_k
    if (bit_index == 2) begin : g_set
      tsu_sync_set u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (k_core[bit_index]),
        .q     (k_net[bit_index])
      );
    end else begin : g_clear
      tsu_sync u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (k_core[bit_index]),
        .q     (k_net[bit_index])
      );
    end
  end

  assign k_mask = 16'((17'd1 << k_net) - 17'd1);

  // No snapshot is taken within three cycles of the one before, so each
  // snapshot is held for at least four cycles, longer than the core domain
  // takes to copy it, whatever steps network time makes and whatever K
  // reads while a change of K passes its synchronizers. The count starts
  // full, so the first snapshot after reset is not delayed.
  logic [1:0] gap;

  assign take = time_valid && ((time_cyc[15:0] & k_mask) == 16'd0) && (gap == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      gap <= 2'd3;
    else if (take)
      gap <= 2'd0;
    else if (gap != 2'd3)
      gap <= gap + 2'd1;
  end

  // --------------------------------------------------------------------------
  // Snapshot and toggle
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (take) begin
      snap_sec <= time_sec;
      snap_cyc <= time_cyc;
    end
  end

  // The core domain reads the toggle, so it is cleared synchronously. It then
  // falls no earlier than the core domain's view of the network reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !core_ok)
      snap_tgl <= 1'b0;
    else if (take)
      snap_tgl <= !snap_tgl;
  end

endmodule
