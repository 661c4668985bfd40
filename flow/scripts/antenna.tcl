# ============================================================================
# antenna.tcl : antenna repair with every placed cell held
# ============================================================================
# repair_antennas adds jumpers and diodes. Every placed cell is locked while
# it runs, so that only the new diodes are legalized and no other net's
# wires are routed again. The route overflows (route_overflow in
# signoff/pending), so its incremental route is allowed congestion, as the
# stage's own route is. The SRAM LEF copies give every macro input a gate
# area (make_views.py), so nets into the macros are repaired too.
#
# ANTENNA_MARGIN is the ratio margin in percent: the repair works to that
# much below the kit's limits, since the detailed route's wires come out
# longer than the global route's.
#
# repair_antennas_held returns the counts of nets over the ratio before and
# after the repair and of the diodes that it added. When it added no diode
# and no jumper, no wire has changed and no new detailed route is needed.

proc repair_antennas_held {iterations} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set diodes_before [antenna_diode_count $block]
  set before [check_antennas]
  if {$before} {
    repair_antennas -iterations $iterations -ratio_margin $::env(ANTENNA_MARGIN) \
      -allow_congestion
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set after [check_antennas]
  set added [expr {[antenna_diode_count $block] - $diodes_before}]
  puts "antenna: $before nets over the ratio before repair, $after after; $added diodes added"
  return [list $before $after $added]
}

proc antenna_diode_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "*diode*" [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
