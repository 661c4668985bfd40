# ============================================================================
# load.tcl : corners, libraries, design and constraints for a stage
# ============================================================================

set_thread_count $::env(NUM_CORES)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

if {[file extension $::env(STAGE_IN)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(STAGE_IN)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(STAGE_IN)
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# Regions of the units and legalization within them
source $::env(FLOW_DIR)/scripts/regions.tcl

# Global route with the flow's layers and reserve. The reserve on met1 and
# met2 leaves room for pin access. It is set here and never before
# placement, because the placer inflates cells by the same factors.
proc route_globally {name} {
  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_LAYER_MIN)-$::env(MAX_ROUTING_LAYER)
  foreach layer {met1 met2 met3 met4} adjustment $::env(GRT_LAYER_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route \
    -congestion_report_file $::env(REPORTS)/${name}_congestion.rpt \
    -congestion_iterations $::env(GRT_ITERATIONS) \
    -allow_congestion \
    -verbose
}
