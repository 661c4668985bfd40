# ============================================================================
# cut_count.tcl : signal nets against tracks across macro rows and columns
# ============================================================================

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# One line through the middle of each macro row and each macro column
set rows [dict create]
set columns [dict create]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set rows [expr {([$box yMin] + [$box yMax]) / 2}] 1
  dict set columns [expr {([$box xMin] + [$box xMax]) / 2}] 1
}
set lines {}
foreach y [lsort -integer [dict keys $rows]] {
  lappend lines [list row $y]
}
foreach x [lsort -integer [dict keys $columns]] {
  lappend lines [list column $x]
}

# Tracks per um that the global route offers across each kind of line
set across(row) 0.0
set across(column) 0.0
foreach layer {met1 met2 met3 met4} adjustment $::env(GRT_LAYER_ADJUST) {
  set tech_layer [$tech findLayer $layer]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set pitch [expr {[$tech_layer getPitchX] / double($dbu)}]
    set across(row) [expr {$across(row) + (1.0 - $adjustment) / $pitch}]
  } else {
    set pitch [expr {[$tech_layer getPitchY] / double($dbu)}]
    set across(column) [expr {$across(column) + (1.0 - $adjustment) / $pitch}]
  }
}

# Length of each line left free of macros
foreach line $lines {
  lassign $line kind at
  if {$kind eq "row"} {
    set free($line) [expr {[$core xMax] - [$core xMin]}]
  } else {
    set free($line) [expr {[$core yMax] - [$core yMin]}]
  }
  set crossed($line) 0
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$kind eq "row" && $y0 < $at && $y1 > $at} {
      set free($line) [expr {$free($line) - ($x1 - $x0)}]
      incr crossed($line)
    } elseif {$kind eq "column" && $x0 < $at && $x1 > $at} {
      set free($line) [expr {$free($line) - ($y1 - $y0)}]
      incr crossed($line)
    }
  }
  set nets($line) 0
}

# Signal nets whose pins lie on both sides of a line
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $ys] < 2} continue
  set low(row)     [tcl::mathfunc::min {*}$ys]
  set high(row)    [tcl::mathfunc::max {*}$ys]
  set low(column)  [tcl::mathfunc::min {*}$xs]
  set high(column) [tcl::mathfunc::max {*}$xs]
  foreach line $lines {
    lassign $line kind at
    if {$low($kind) < $at && $high($kind) > $at} {
      incr nets($line)
    }
  }
}

# A line is full above 85% of its tracks
set worst 0.0
set report [open $::env(CUTS_OUT) w]
foreach out [list stdout $report] {
  puts $out [format "%-7s %10s %7s %10s %8s %8s %7s" line at_um macros free_um tracks nets use%]
  foreach line $lines {
    lassign $line kind at
    set length [expr {$free($line) / double($dbu)}]
    set tracks [expr {$length * $across($kind)}]
    set use [expr {$tracks > 0 ? 100.0 * $nets($line) / $tracks : 999.9}]
    set worst [expr {max($worst, $use)}]
    puts $out [format "%-7s %10.1f %7d %10.1f %8.0f %8d %7.1f" \
      $kind [expr {$at / double($dbu)}] $crossed($line) $length $tracks $nets($line) $use]
  }
  puts $out [format "worst %.1f%% of the tracks (bar 85%%)" $worst]
}
close $report
