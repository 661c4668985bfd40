# ============================================================================
# antenna.tcl : antenna repair with every placed cell held
# ============================================================================
# repair_antennas adds jumpers and diodes. Every placed cell is locked while
# it runs, so that only the new diodes are legalized and no other net's
# wires are routed again. The route overflows (route_overflow in
# signoff/pending), so its incremental route is allowed congestion, as the
# stage's own route is. The SRAM LEF copies give every macro input a gate
# area (make_views.py), so nets into the macros are repaired too.
# repair_antennas_held returns the count of nets that it set out to repair:
# when that is 0, no wire has changed and no new detailed route is needed.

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
    repair_antennas -iterations $iterations -ratio_margin 30 -allow_congestion
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set after [check_antennas]
  puts "antenna: $before nets over the ratio before repair, $after after;\
        [expr {[antenna_diode_count $block] - $diodes_before}] diodes added"
  return $before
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
