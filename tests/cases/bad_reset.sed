# ============================================================================
# bad_reset.sed : netlist with the ahb_hresp flop unreset and never loaded
# ============================================================================
/ \\u_ahb\.ahb_hresp\$.* (/,/);/{
  s/\.D([^)]*)/.D(ahb_hresp)/
  s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
}
