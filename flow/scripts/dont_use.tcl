# ============================================================================
# dont_use.tcl : cells that repair and the tree builder must not pick
# ============================================================================

# The probe cells have pins on every metal layer, which the router cannot
# reach below met5. The lpflow cells belong to power-gated domains.
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
