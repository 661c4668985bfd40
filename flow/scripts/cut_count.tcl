# ============================================================================
# cut_count.tcl : signal nets and vertical tracks across macro rows
# ============================================================================

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# One line through the middle of each macro row
set rows [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict set rows [expr {([$box yMin] + [$box yMax]) / 2}] 1
}
set lines [lsort -integer [dict keys $rows]]

# Width left free of macros on each line
foreach y $lines {
  set free($y) [expr {[$core xMax] - [$core xMin]}]
  set crossed($y) 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $y && [$box yMax] > $y} {
      set free($y) [expr {$free($y) - ([$box xMax] - [$box xMin])}]
      incr crossed($y)
    }
  }
  set nets($y) 0
}

# Vertical tracks per um that the global route offers
set per_um 0.0
foreach layer {met1 met2 met3 met4} adjustment $::env(GRT_LAYER_ADJUST) {
  set tech_layer [$tech findLayer $layer]
  if {[$tech_layer getDirection] ne "VERTICAL"} continue
  set pitch [expr {[$tech_layer getPitchX] / double($dbu)}]
  set per_um [expr {$per_um + (1.0 - $adjustment) / $pitch}]
}

# Signal nets whose pins lie on both sides of a line
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $ys] < 2} continue
  set low  [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  foreach y $lines {
    if {$low < $y && $high > $y} {
      incr nets($y)
    }
  }
}

set report [open $::env(CUTS_OUT) w]
foreach out [list stdout $report] {
  puts $out [format "%10s %8s %12s %12s %12s" y_um macros free_um tracks nets]
  foreach y $lines {
    set width [expr {$free($y) / double($dbu)}]
    puts $out [format "%10.1f %8d %12.1f %12.0f %12d" \
      [expr {$y / double($dbu)}] $crossed($y) $width [expr {$width * $per_um}] $nets($y)]
  }
}
close $report
