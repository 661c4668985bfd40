# Copies the write data at the edge at which the request leaves the
# synchronizer, as the register file did before, so the crossing case fails
s/^  assign wdata = req_wdata;$/  always_ff @(posedge clk) wdata <= req_wdata;/
