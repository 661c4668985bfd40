# ============================================================================
# cut_units.tcl : the nets across each macro row, by the units they join
# ============================================================================
# For every macro row of STAGE_IN (a line through its middle, as in
# cut_count.tcl), counts the signal nets whose pins lie on both sides and
# sorts them by the unit of the driver and the units of the loads. Cells
# get their unit as the regions do (regions.tcl: by name, else by a vote of
# their neighbours); macros and ports by their names. Writes CUTS_OUT.
# Stops with an error on a database with unplaced instances, without
# macros or without nets across any row, so that no such table is written.

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/scripts/regions.tcl

# A table of an unplaced database would count pins at the origin
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} {
  error "cut_units: $unplaced instances of $::env(STAGE_IN) are not placed"
}

set unit [attribute_units $block]

proc cell_unit {inst} {
  global unit
  set id [$inst getId]
  if {[dict exists $unit $id]} {
    return [dict get $unit $id]
  }
  set u [unit_of_name [$inst getName]]
  if {$u eq ""} {
    return other
  }
  return $u
}

# Port names by group, for the side that is not a cell
proc port_unit {bterm} {
  set name [$bterm getName]
  foreach {pattern group} {
    smp_* smp_port ro_* ro_port link_* link_port nt_* nt_port ahb_* ahb_port
    trim_* trim_port scan_* scan_port
  } {
    if {[string match $pattern $name]} { return $group }
  }
  return port_[regsub {\[.*} $name {}]
}

# One line through the middle of each macro row
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y ni $rows} { lappend rows $y }
}
if {[llength $rows] == 0} {
  error "cut_units: no macros in $::env(STAGE_IN)"
}
set rows [lsort -integer $rows]
foreach y $rows {
  set pairs($y) [dict create]
  set total($y) 0
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set ys {}
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    set u [cell_unit [$iterm getInst]]
    if {[$iterm isOutputSignal]} {
      set driver $u
    } elseif {$u ni $loads} {
      lappend loads $u
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    set u [port_unit $bterm]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $u
    } elseif {$u ni $loads} {
      lappend loads $u
    }
  }
  if {[llength $ys] < 2} continue
  set low  [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  if {$driver eq ""} { set driver none }
  set key "$driver -> [join [lsort $loads] {,}]"
  foreach y $rows {
    if {$low < $y && $high > $y} {
      dict incr pairs($y) $key
      incr total($y)
    }
  }
}

set report [open $::env(CUTS_OUT) w]
set crossed 0
foreach out [list stdout $report] {
  foreach y $rows {
    puts $out [format "row at %.1f um: %d nets" [expr {$y / double($dbu)}] $total($y)]
    set sorted [lsort -stride 2 -index 1 -integer -decreasing [dict get $pairs($y)]]
    set shown 0
    foreach {key count} $sorted {
      if {$shown == 25} break
      puts $out [format "  %6d  %s" $count $key]
      incr shown
    }
    set shown_nets 0
    foreach {key count} [lrange $sorted 0 49] { incr shown_nets $count }
    puts $out [format "  %6d  in %d further groups" \
      [expr {$total($y) - $shown_nets}] [expr {max(0, [llength $sorted] / 2 - 25)}]]
  }
}
close $report
foreach y $rows { incr crossed $total($y) }
if {$crossed == 0} {
  error "cut_units: no net crosses any macro row"
}
