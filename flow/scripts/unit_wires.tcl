# ============================================================================
# unit_wires.tcl : half-perimeter wire length by driving unit
# ============================================================================
# make -f flow/flow.mk run SCRIPT=flow/scripts/unit_wires.tcl STAGE_IN=...

source $::env(FLOW_DIR)/scripts/load.tcl

set unit [attribute_units $block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set total 0.0

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set xs {}
  set ys {}
  set units {}
  set driver ""
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
    set id [[$iterm getInst] getId]
    set u [expr {[dict exists $unit $id] ? [dict get $unit $id] : "macro"}]
    lappend units $u
    if {[$iterm isOutputSignal]} {
      set driver $u
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
    lappend units port
  }
  if {[llength $xs] < 2} continue
  if {$driver eq ""} {
    set driver port
  }

  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set total [expr {$total + $length}]
  if {![info exists length_of($driver)]} {
    set length_of($driver) 0.0
    set across($driver) 0.0
    set nets($driver) 0
  }
  set length_of($driver) [expr {$length_of($driver) + $length}]
  incr nets($driver)
  if {[llength [lsort -unique $units]] > 1} {
    set across($driver) [expr {$across($driver) + $length}]
  }
}

# Across: nets that reach a cell, macro or port of another unit
puts [format "%-10s %8s %12s %12s %7s" unit nets hpwl_um across_um share]
foreach u [lsort [array names length_of]] {
  puts [format "%-10s %8d %12.0f %12.0f %6.1f%%" $u $nets($u) $length_of($u) $across($u) \
    [expr {100.0 * $length_of($u) / $total}]]
}
puts [format "%-10s %8s %12.0f" all "" $total]
