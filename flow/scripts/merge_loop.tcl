# ============================================================================
# merge_loop.tcl : setup slack of the merge unit's select loop
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Extracted parasitics where the database has them, else placement estimates
set spef [file rootname $::env(STAGE_IN)].spef
if {[file exists $spef]} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# Launch groups of the loop: the pair results, the head flags and, in the
# second stepping, the last tie winner. Each is reported to the output
# register and to the loop's own registers.
set launches {
  pair_results {u_merge.less_q* u_merge.equal_q*}
  head_valid   {u_merge.g_queue*.head_valid* u_merge.head_valid*}
  tie_winner   {u_merge.tie_ge*}
}

puts [format "merge loop, ss, %s parasitics, %s" $parasitics [file tail $::env(STAGE_IN)]]
puts [format "%-14s %-28s %10s" launch endpoint slack_ns]
set missing 0
foreach {name patterns} $launches {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      lappend pins {*}[get_pins -quiet -of_objects $cell -filter "name == Q"]
    }
  }
  if {[llength $pins] == 0} {
    puts [format "%-14s %-28s %10s" $name - "no cells"]
    if {$name ne "tie_winner"} { incr missing }
    continue
  }
  set ends [find_timing_paths -from $pins -path_delay max -scenes slow -group_path_count 1]
  if {[llength $ends] == 0} {
    puts [format "%-14s %-28s %10s" $name - "no path"]
    incr missing
    continue
  }
  set path_end [lindex $ends 0]
  puts [format "%-14s %-28s %10.3f" $name \
          [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}

if {$missing} {
  error "merge_loop: $missing launch groups without cells or paths"
}
