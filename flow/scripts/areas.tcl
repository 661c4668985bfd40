# ============================================================================
# areas.tcl : the floorplan's areas, found from the placed macros
# ============================================================================
# tsu_areas returns an ordered list of {name {box ...}}, each box
# {x0 y0 x1 y1} in um. A point belongs to the first area whose box holds
# it, so macros and their halos come first. The same areas serve the
# congestion tables (areas_write) and the placement regions (regions.tcl).
#
#   west_s0 .. west_s3  west strip beside ring rows 0 to 3 (row 0 north),
#                       split at the middle of the row channels
#   west_band           west strip beside the band
#   band                band east of the west strip, less the header macros
#   north, south, east  strips along those core edges
#   channel_01, channel_23   row channels between ring rows 0/1 and 2/3
#   column_n, column_s  column channel between the ring columns, north and
#                       south pair of rows
#   ring_r0 .. ring_r3  ring macros of a row with their halos
#   headers             header macros with their halos

# Core outline in um
proc core_box {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  return [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
               [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
}

proc tsu_areas {block halo} {
  if {$::env(FLOORPLAN) eq "rows"} {
    return [tsu_row_areas $block $halo]
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [core_box $block] cx0 cy0 cx1 cy1

  set rings {}
  set headers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    set box [list [expr {[$b xMin] / double($dbu)}] [expr {[$b yMin] / double($dbu)}] \
                  [expr {[$b xMax] / double($dbu)}] [expr {[$b yMax] / double($dbu)}]]
    if {[regexp {g_ch\\?\[(\d+)\\?\]} [$inst getName] -> channel]} {
      dict set rings $channel $box
    } elseif {[regexp {g_hdr\\?\[(\d+)\\?\]} [$inst getName] -> slot]} {
      dict set headers $slot $box
    }
  }
  if {[dict size $rings] != 8 || [dict size $headers] != 2} {
    error "areas: expected 8 ring and 2 header SRAMs, found [dict size $rings] and [dict size $headers]"
  }

  # Rows 0 to 3 from north to south: channels 2r and 2r+1
  for {set r 0} {$r < 4} {incr r} {
    set a [dict get $rings [expr {2 * $r}]]
    set b [dict get $rings [expr {2 * $r + 1}]]
    set row_y0($r) [expr {min([lindex $a 1], [lindex $b 1]) - $halo}]
    set row_y1($r) [expr {max([lindex $a 3], [lindex $b 3]) + $halo}]
    set col_a1($r) [expr {[lindex $a 2] + $halo}]
    set col_b0($r) [expr {[lindex $b 0] - $halo}]
  }
  set west_x1 [expr {[lindex [dict get $rings 0] 0] - $halo}]
  set east_x0 [expr {[lindex [dict get $rings 1] 2] + $halo}]
  set mid01 [expr {($row_y1(1) + $row_y0(0)) / 2.0}]
  set mid23 [expr {($row_y1(3) + $row_y0(2)) / 2.0}]
  set band_y0 $row_y1(2)
  set band_y1 $row_y0(1)

  set areas {}
  for {set r 0} {$r < 4} {incr r} {
    lappend areas [list ring_r$r [list [list $west_x1 $row_y0($r) $east_x0 $row_y1($r)]]]
  }
  set hboxes {}
  foreach slot [lsort [dict keys $headers]] {
    lassign [dict get $headers $slot] x0 y0 x1 y1
    lappend hboxes [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
  # The slit between the two header macros belongs to them
  lassign [lindex $hboxes 0] hx0 hy0 hx1 hy1
  lassign [lindex $hboxes end] gx0 gy0 gx1 gy1
  lappend areas [list headers [list [list [expr {min($hx0, $gx0)}] [expr {min($hy0, $gy0)}] \
                                          [expr {max($hx1, $gx1)}] [expr {max($hy1, $gy1)}]]]]

  lappend areas [list west_s0 [list [list $cx0 $mid01 $west_x1 $cy1]]]
  lappend areas [list west_s1 [list [list $cx0 $band_y1 $west_x1 $mid01]]]
  lappend areas [list west_band [list [list $cx0 $band_y0 $west_x1 $band_y1]]]
  lappend areas [list west_s2 [list [list $cx0 $mid23 $west_x1 $band_y0]]]
  lappend areas [list west_s3 [list [list $cx0 $cy0 $west_x1 $mid23]]]
  lappend areas [list band [list [list $west_x1 $band_y0 $cx1 $band_y1]]]
  lappend areas [list north [list [list $west_x1 $row_y1(0) $cx1 $cy1]]]
  lappend areas [list south [list [list $west_x1 $cy0 $cx1 $row_y0(3)]]]
  lappend areas [list channel_01 [list [list $west_x1 $row_y1(1) $cx1 $row_y0(0)]]]
  lappend areas [list channel_23 [list [list $west_x1 $row_y1(3) $cx1 $row_y0(2)]]]
  lappend areas [list east [list [list $east_x0 $cy0 $cx1 $cy1]]]
  return $areas
}

# Column channels are the gaps inside the ring-row boxes between the two
# macros' halos; they are reported apart from the macros.
proc tsu_column_channels {block halo} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_ch\\?\[(\d+)\\?\]} [$inst getName] -> channel]} continue
    set b [$inst getBBox]
    dict set boxes $channel [list [expr {[$b xMin] / double($dbu)}] [expr {[$b yMin] / double($dbu)}] \
                                  [expr {[$b xMax] / double($dbu)}] [expr {[$b yMax] / double($dbu)}]]
  }
  set columns {}
  foreach pair {{0 1 2 3 column_n} {4 5 6 7 column_s}} {
    lassign $pair a0 b0 a1 b1 name
    set top [expr {max([lindex [dict get $boxes $a0] 3], [lindex [dict get $boxes $b0] 3]) + $halo}]
    set bottom [expr {min([lindex [dict get $boxes $a1] 1], [lindex [dict get $boxes $b1] 1]) - $halo}]
    set x0 [expr {[lindex [dict get $boxes $a0] 2] + $halo}]
    set x1 [expr {[lindex [dict get $boxes $b0] 0] - $halo}]
    lappend columns [list $name [list [list $x0 $bottom $x1 $top]]]
  }
  return $columns
}

# Areas in the order of lookup: column channels ahead of the ring rows
proc tsu_lookup_areas {block halo} {
  if {$::env(FLOORPLAN) eq "rows"} {
    return [tsu_areas $block $halo]
  }
  return [concat [tsu_column_channels $block $halo] [tsu_areas $block $halo]]
}

# rows: the gaps of each ring row (gap_n0 .. gap_n4 west to east, gap_s0 ..
# gap_s4), the rings of each row with their halos (ring_n, ring_s), the
# header macros, the north and south strips and the band between the rows
proc tsu_row_areas {block halo} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [core_box $block] cx0 cy0 cx1 cy1
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    set box [list [expr {[$b xMin] / double($dbu)}] [expr {[$b yMin] / double($dbu)}] \
                  [expr {[$b xMax] / double($dbu)}] [expr {[$b yMax] / double($dbu)}]]
    if {[regexp {g_ch\\?\[(\d+)\\?\]} [$inst getName] -> channel]} {
      dict set boxes ring$channel $box
    } elseif {[regexp {g_hdr\\?\[(\d+)\\?\]} [$inst getName] -> slot]} {
      dict set boxes header$slot $box
    }
  }
  set areas {}
  foreach {row first} {n 0 s 4} {
    set y0 [expr {[lindex [dict get $boxes ring$first] 1] - $halo}]
    set y1 [expr {[lindex [dict get $boxes ring$first] 3] + $halo}]
    set row_y($row) [list $y0 $y1]
    set x $cx0
    for {set k 0} {$k < 4} {incr k} {
      set ring [dict get $boxes ring[expr {$first + $k}]]
      lappend areas [list gap_$row$k [list [list $x $y0 [lindex $ring 0] $y1]]]
      set x [lindex $ring 2]
    }
    lappend areas [list gap_${row}4 [list [list $x $y0 $cx1 $y1]]]
  }
  foreach row {n s} {
    lappend areas [list ring_$row [list [list $cx0 {*}[lindex $row_y($row) 0] $cx1 [lindex $row_y($row) 1]]]]
  }
  lassign [dict get $boxes header0] hx0 hy0 hx1 hy1
  lassign [dict get $boxes header1] gx0 gy0 gx1 gy1
  lappend areas [list headers [list [list [expr {min($hx0, $gx0) - $halo}] [expr {min($hy0, $gy0) - $halo}] \
                                          [expr {max($hx1, $gx1) + $halo}] [expr {max($hy1, $gy1) + $halo}]]]]
  lappend areas [list north [list [list $cx0 [lindex $row_y(n) 1] $cx1 $cy1]]]
  lappend areas [list south [list [list $cx0 $cy0 $cx1 [lindex $row_y(s) 0]]]]
  lappend areas [list band [list [list $cx0 [lindex $row_y(s) 1] $cx1 [lindex $row_y(n) 0]]]]
  return $areas
}

proc areas_write {block halo path} {
  set out [open $path w]
  puts $out "# area x0 y0 x1 y1 (um), first match wins"
  foreach area [tsu_lookup_areas $block $halo] {
    lassign $area name boxes
    foreach box $boxes {
      puts $out [format "%-12s %10.2f %10.2f %10.2f %10.2f" $name {*}$box]
    }
  }
  close $out
}

# Capacity and usage of every gcell on each routing layer, as the global
# router left them in the database. The GUI heat map of the same data
# reports other figures, so it is not used for the tables.
proc congestion_dump {stage layers} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set grid  [$block getGCellGrid]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if {[llength $xs] < 2 || [llength $ys] < 2} {
    error "congestion_dump: the database has no gcell grid"
  }
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set path $::env(REPORTS)/${stage}_gcells.csv
  set out [open $path w]
  puts $out "layer,x0,y0,x1,y1,capacity,usage"
  foreach name $layers {
    set layer [$tech findLayer $name]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set x0 [expr {[lindex $xs $i] / $dbu}]
      set x1 [expr {[lindex $xs [expr {$i + 1}]] / $dbu}]
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y0 [expr {[lindex $ys $j] / $dbu}]
        set y1 [expr {[lindex $ys [expr {$j + 1}]] / $dbu}]
        puts $out [format "%s,%.2f,%.2f,%.2f,%.2f,%g,%g" $name $x0 $y0 $x1 $y1 \
          [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]]
      }
    }
  }
  close $out
}
