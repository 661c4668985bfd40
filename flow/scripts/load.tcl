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
