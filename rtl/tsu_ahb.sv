// ============================================================================
// tsu_ahb.sv : AHB-Lite slave and fabric registers
// ============================================================================

module tsu_ahb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ok,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        req_tgl,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_tgl,
  input  logic [31:0] ack_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5453_5501;

  typedef enum logic [2:0] {
    S_IDLE,
    S_FAB_WRITE,
    S_CORE_START,
    S_CORE_WAIT,
    S_ERROR1,
    S_ERROR2
  } state_t;

  state_t      state;
  logic [31:0] scratch;
  logic        scratch_write;
  logic        ack_seen;

  // --------------------------------------------------------------------------
  // Acknowledge synchronizer
  // --------------------------------------------------------------------------
  tsu_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_tgl & core_ok),
    .q     (ack_seen)
  );

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic [9:0]  word;
  logic        fab_hit;
  logic        core_hit;
  logic        addr_phase;
  logic        bad_transfer;
  logic [31:0] fab_rdata;

  assign word       = ahb_haddr[11:2];
  assign fab_hit    = (word <= 10'h002);
  assign core_hit   = (word >= 10'h010 && word <= 10'h01E)
                   || (word >= 10'h020 && word <= 10'h027)
                   || (word >= 10'h040 && word <= 10'h057);

  assign addr_phase = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;

  assign bad_transfer = (ahb_hsize != 3'd2)
                     || (ahb_haddr[1:0] != 2'b00)
                     || !(fab_hit || core_hit)
                     || (core_hit && !core_ok);

  // A read of SCRATCH in the data phase of a write to it returns the data
  // being written, as AHB-Lite orders the two transfers.
  always_comb begin
    case (word[1:0])
      2'd0:    fab_rdata = ID_VALUE;
      2'd1:    fab_rdata = {31'd0, core_ok};
      default: fab_rdata = (state == S_FAB_WRITE && scratch_write) ? ahb_hwdata : scratch;
    endcase
  end

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= S_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
      scratch       <= '0;
      scratch_write <= 1'b0;
    end else begin

      // fabric write data phase
      if (state == S_FAB_WRITE && scratch_write)
        scratch <= ahb_hwdata;

      case (state)
        S_CORE_START: begin
          if (!core_ok) begin
            state         <= S_ERROR1;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b1;
          end else begin
            state         <= S_CORE_WAIT;
          end
        end

        S_CORE_WAIT: begin
          if (!core_ok) begin
            state         <= S_ERROR1;
            ahb_hresp     <= 1'b1;
          end else if (ack_seen == req_tgl) begin
            if (!req_write)
              ahb_hrdata  <= ack_rdata;
            state         <= S_IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end

        S_ERROR1: begin
          state         <= S_ERROR2;
          ahb_hreadyout <= 1'b1;
        end

        // idle, fabric write and the last error cycle can take a new transfer
        default: begin
          state         <= S_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          scratch_write <= 1'b0;
          if (addr_phase) begin
            if (bad_transfer) begin
              state         <= S_ERROR1;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
            end else if (fab_hit) begin
              if (ahb_hwrite) begin
                state         <= S_FAB_WRITE;
                scratch_write <= (word[1:0] == 2'd2);
              end else begin
                ahb_hrdata    <= fab_rdata;
              end
            end else begin
              state         <= S_CORE_START;
              ahb_hreadyout <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Request to the core domain
  // --------------------------------------------------------------------------
  // The core domain reads these registers, so they are never cleared
  // asynchronously. The toggle is held at 0 on clock edges while this domain
  // is in reset or sees the core domain in reset, as the core's acknowledge
  // toggle is, so no request is executed again after a reset of either
  // side. The held address and data have no reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !core_ok)
      req_tgl <= 1'b0;
    else if (state == S_CORE_START)
      req_tgl <= !req_tgl;
  end

  // Address and direction are taken in every address phase, so only the
  // phase itself enables them. The core reads them only between a core
  // transfer's address phase and its acknowledge, and no other address
  // phase falls in that time.
  always_ff @(posedge clk) begin
    if (rst_n && addr_phase) begin
      req_addr  <= ahb_haddr;
      req_write <= ahb_hwrite;
    end
    if (rst_n && state == S_CORE_START && core_ok && req_write)
      req_wdata <= ahb_hwdata;
  end

endmodule
