# ============================================================================
# handoff.tcl : abstract LEF and timing model of one corner
# ============================================================================

set_thread_count $::env(NUM_CORES)

set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_DIR)
set base   [file rootname $::env(STAGE_IN)]

# One corner a session. With both loaded, the fast model gets the slow
# corner's clock-to-output delays and hides hold misses at the top.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(STAGE_IN)
read_spef -corner $corner $base.spef

# ============================================================================
# Constraints without port drive and load
# ============================================================================
# The model is characterized with ideal port transitions and no load, so
# that the top's own drivers are not counted twice.
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
regsub -all -line {^\s*set_load\s.*$} $text {} text

set sdc $out/tsu_${corner}_model.sdc
set file [open $sdc w]
puts $file $text
close $file

set ::clock_tree_built 1
read_sdc $sdc
file delete $sdc

# ============================================================================
# Views
# ============================================================================
write_timing_model -scene $corner -library_name tsu_$corner -cell_name tsu $out/tsu_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/tsu.lef
}
