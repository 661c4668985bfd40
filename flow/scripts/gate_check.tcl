# ============================================================================
# gate_check.tcl : setup slack of the enable at each clock gate, slow corner
# ============================================================================
# One corner in a session of its own, with the given extracted parasitics
# (GATE_SPEF: sign-off's ss extraction, or the flow's own). The enable of an
# integrated clock gate is checked against the rising edge of its clock pin.

set_thread_count $::env(NUM_CORES)

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(STAGE_IN)
if {![file exists $::env(GATE_SPEF)]} {
  puts "ERROR no parasitics file $::env(GATE_SPEF)"
  exit 1
}
read_spef -corner slow $::env(GATE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates] == 0} {
  puts "ERROR no clock gate cells"
  exit 1
}

puts [format "clock gate enables, ss, func, %s, %s" [file tail $::env(STAGE_IN)] [file tail $::env(GATE_SPEF)]]
puts [format "%-34s %10s  %s" gate slack_ns startpoint]
set worst {}
foreach gate $gates {
  set name [get_full_name $gate]
  set pin [get_pins $name/GATE]
  set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts [format "%-34s %10s" $name "no path"]
    exit 1
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  puts [format "%-34s %10.3f  %s" $name $slack $start]
  if {$worst eq "" || $slack < [lindex $worst 1]} {
    set worst [list $name $slack]
  }
}
puts ""
report_checks -to [get_pins [lindex $worst 0]/GATE] -path_delay max -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3
