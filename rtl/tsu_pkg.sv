// ============================================================================
// tsu_pkg.sv : shared widths, records and constants
// ============================================================================

package tsu_pkg;

  // ---- sizes
  localparam int CHANNELS     = 8;
  localparam int QUEUE_DEPTH  = 4;
  localparam int ACCQ_DEPTH   = 4;
  localparam int HDR_SLOTS    = 128;

  // ---- timebase constants
  localparam logic [23:0] INCR_NOMINAL   = 24'hC00000;
  localparam logic [27:0] CYCLES_PER_SEC = 28'd62_500_000;
  localparam logic [19:0] TRIM_CENTER    = 20'h80000;

  // ---- timebase value broadcast to the front ends
  typedef struct packed {
    logic [7:0]  stamp;
    logic [39:0] sec;
    logic [27:0] cyc;
    logic [15:0] frac;   // frac[23:8]
    logic [27:0] lin;
  } tb_t;

  // ---- event record from a front end
  // The front end sends no time: every front end forms its event a fixed
  // number of cycles after the word, so the merge attaches the timebase
  // value of that cycle (or of the cycle before, for pair A) from a delay
  // line beside it. sub[4] marks pair A.
  typedef struct packed {
    logic [4:0]  sub;
    logic [11:0] amp;
    logic [23:0] pos;
  } event_t;

  // ---- event as queued in the merge, with its coincidence time
  typedef struct packed {
    logic [7:0]  stamp;
    logic [4:0]  sub;
    logic [39:0] sec;
    logic [27:0] cyc;
    logic [15:0] frac;   // frac[23:8]
    logic [35:0] coinc;
    logic [11:0] amp;
    logic [23:0] pos;
  } merged_t;

endpackage
