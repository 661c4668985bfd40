# ============================================================================
# clock_balance.tcl : delay of early clock branches after the tree
# ============================================================================

# Register clock pins below a clock pin, through the cells that match
# through
proc clock_sinks {pin {through {__(clk)?(dly)?buf|__clkinv|__sdlclkp|__mux2}}} {
  set sinks {}
  set inst [get_cells -of_objects $pin]
  set output [get_pins -of_objects $inst -filter "direction==output"]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
    set cell [get_property [get_cells -of_objects $load] ref_name]
    set lib_pin [get_property $load lib_pin_name]
    if {[regexp $through $cell]} {
      if {$lib_pin in {A A0 A1 CLK}} {
        lappend sinks {*}[clock_sinks $load $through]
      }
    } elseif {![regexp {__(clk)?(dly)?buf|__clkinv|__sdlclkp|__mux2} $cell] && $lib_pin in {CLK clk0 clk1}} {
      lappend sinks $load
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Delay cells ahead of one clock pin until the mean arrival at the
# registers below it comes within the tolerance of the target. A cell is
# added only while the last cell's step keeps the branch at most the
# tolerance past the target, so a coarse cell does not overshoot. A branch
# that is already late is left as it is.
proc delay_branch {pin target cell {tolerance 0.15}} {
  set name [get_full_name $pin]
  set sinks [clock_sinks $pin]
  if {[llength $sinks] == 0} {
    error "no registers below $name"
  }
  set before [mean_arrival $sinks]
  set mean $before
  set count 0
  set step 0.0
  while {$mean < $target - $tolerance && $mean + $step <= $target + $tolerance && $count < 16} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu)}]
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_cell $cell \
      -buffer_name clock_balance -net_name clock_balance \
      -location [list $x $y]
    estimate_parasitics -placement
    set last $mean
    set mean [mean_arrival $sinks]
    set step [expr {$mean - $last}]
    incr count
  }
  puts [format "%-44s %5d registers %7.3f -> %7.3f ns (target %.3f), %d buffers" \
    $name [llength $sinks] $before $mean $target $count]
  return $count
}
