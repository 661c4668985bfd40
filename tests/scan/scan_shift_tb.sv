// ============================================================================
// scan_shift_tb.sv : flush test of the stitched scan chains
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA  = 64;
  localparam int HALF   = 20;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  tsu dut (
    .core_clk   (1'b0),
    .net_clk    (1'b0),
    .fab_clk    (1'b0),
    .scan_clk   (scan_clk),
    .core_rst_n (1'b1),
    .net_rst_n  (1'b1),
    .fab_rst_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Stream
  // ==========================================================================
  // Each chain gets a marker with its own number, then 0011 repeated. The
  // marker holds three ones in a row, which 0011 never does, so a chain
  // that is one flop short or long cannot match.
  function automatic logic stream_bit(input int chain, input int index);
    logic [7:0] marker;
    marker = {4'b1110, chain[2:0], 1'b0};
    if (index < 8)
      return marker[7 - index];
    return ((index - 8) % 4) >= 2;
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  int length  [CHAINS];
  int checked [CHAINS];
  int wrong   [CHAINS];
  int longest;
  int given;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      given = 0;
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), given) || given < 1)
        $fatal(1, "no length given for chain %0d", c);
      length[c] = given;
      if (length[c] > longest)
        longest = length[c];
      checked[c] = 0;
      wrong[c]   = 0;
    end

    // Inputs change with the falling edge. After n rising edges, scan_out
    // shows bit n - length of the stream.
    for (int n = 0; n < longest + EXTRA; n++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = stream_bit(c, n);
      #HALF scan_clk = 1'b1;
      #HALF scan_clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (n + 1 >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== stream_bit(c, n + 1 - length[c])) begin
            wrong[c]++;
            if (wrong[c] <= 4)
              $display("chain %0d: edge %0d shows %b, expected %b", c, n + 1, scan_out[c],
                       stream_bit(c, n + 1 - length[c]));
          end
        end
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("result chain %0d: %0d flops, %0d bits compared, %0d wrong", c, length[c],
               checked[c], wrong[c]);
    $finish;
  end

endmodule
