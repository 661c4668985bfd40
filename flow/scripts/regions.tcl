# ============================================================================
# regions.tcl : units, placement regions and legalization within them
# ============================================================================
# Every standard cell of the netlist is attributed to a unit: by its
# hierarchical name where synthesis kept one, and otherwise (the flattened
# logic, about 80% of the cells) by connectivity, to the unit that most of
# its neighbours already belong to, repeated until nothing changes. Each
# unit belongs to one placement region (a fence), found from the placed
# macros by areas.tcl, and the west strip is shared out among the
# front-end sections and the band's section by the units' cell area.
#
#   west_s0 .. west_s3   front ends 2r and 2r+1 with their clock gates,
#                        beside ring row r and its sample pins
#   band                 merge, timebase, clkctl (less the channel gates),
#                        coincidence, readout, registers, header wrappers,
#                        over the band and the west strip's section beside it
#   north                netcap, AHB slave and the trim output register
#
# Cells added later (fanout trees, repair, clock and hold buffers, scan port
# buffers) join the region that holds their location, else their driver's;
# legalize does that ahead of every detailed placement.

source $::env(FLOW_DIR)/scripts/areas.tcl

# Nets with more pins than this carry no vote (clocks, resets, scan enable)
set ::regions_vote_pins 40

proc unit_of_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_clkctl\.g_fe\[(\d+)\]\.} $name -> ch]} { return fe$ch }
  if {[regexp {^g_ch\[(\d+)\]\.} $name -> ch]} { return fe$ch }
  if {[regexp {^g_hdr\[\d+\]\.} $name]} { return hdr }
  if {[string match u_timebase.trim_word* $name]} { return trim }
  foreach {prefix unit} {
    u_merge. merge u_coinc. coinc u_timebase. timebase u_regs. regs
    u_readout. readout u_netcap. netcap u_ahb. ahb u_clkctl. clkctl
  } {
    if {[string first $prefix $name] == 0} { return $unit }
  }
  return ""
}

# columns: the front ends of ring row r share the west strip's section
# beside it. rows: each front end has its own section of the strip outside
# its ring.
proc region_of {unit} {
  if {[string match fe* $unit]} {
    if {$::env(FLOORPLAN) eq "rows"} {
      return $unit
    }
    return west_s[expr {[string index $unit 2] / 2}]
  }
  return [dict get {
    merge band timebase band clkctl band coinc band readout band regs band hdr band glue band
    netcap north ahb north trim north
  } $unit]
}

# Standard cells that the placer moves: logic, ties and antenna diodes,
# not taps, fillers or macros
proc movable_cell {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type]} { return 0 }
  if {$type in {CORE_WELLTAP CORE_SPACER}} { return 0 }
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} { return 0 }
  return 1
}

# Returns a dict instance id -> unit for every movable standard cell
proc attribute_units {block} {
  set unit [dict create]
  set open {}
  foreach inst [$block getInsts] {
    if {![movable_cell $inst]} continue
    set id [$inst getId]
    set u [unit_of_name [$inst getName]]
    if {$u ne ""} {
      dict set unit $id $u
    } else {
      lappend open $id
    }
  }
  set named [dict size $unit]

  # Neighbours of each open cell through nets of few pins
  foreach id $open {
    set inst [dbInst_find $block $id]
    set near {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > $::regions_vote_pins} continue
      foreach other $pins {
        set oid [[$other getInst] getId]
        if {$oid != $id} { lappend near $oid }
      }
    }
    set neighbours($id) $near
  }

  # Votes of attributed neighbours, in rounds, until no cell changes
  set round 0
  while {[llength $open]} {
    incr round
    set found {}
    set still {}
    foreach id $open {
      set votes [dict create]
      foreach oid $neighbours($id) {
        if {[dict exists $unit $oid]} {
          dict incr votes [dict get $unit $oid]
        }
      }
      if {[dict size $votes] == 0} {
        lappend still $id
        continue
      }
      set best ""
      set most 0
      foreach u [lsort [dict keys $votes]] {
        if {[dict get $votes $u] > $most} {
          set best $u
          set most [dict get $votes $u]
        }
      }
      lappend found $id $best
    }
    if {[llength $found] == 0} break
    foreach {id u} $found { dict set unit $id $u }
    set open $still
  }
  # Cells with no attributed neighbour at all (ties, constants)
  foreach id $open { dict set unit $id glue }
  puts "regions: $named cells by name, [expr {[dict size $unit] - $named - [llength $open]}] by connectivity in $round rounds, [llength $open] unreached (glue, in the band)"
  return $unit
}

proc dbInst_find {block id} {
  return [odb::dbInst_getInst $block $id]
}

# Cell area by unit and by region
proc unit_areas {block unit} {
  set dbu [$block getDbUnitsPerMicron]
  set area [dict create]
  set count [dict create]
  dict for {id u} $unit {
    set master [[dbInst_find $block $id] getMaster]
    dict incr count $u
    set a [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[dict exists $area $u]} {
      dict set area $u [expr {[dict get $area $u] + $a}]
    } else {
      dict set area $u $a
    }
  }
  return [list $area $count]
}

# ============================================================================
# Region boxes
# ============================================================================
# Macros with their halos, in um
proc macro_boxes {block halo} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    lappend boxes [list [expr {[$b xMin] / double($dbu) - $halo}] [expr {[$b yMin] / double($dbu) - $halo}] \
                        [expr {[$b xMax] / double($dbu) + $halo}] [expr {[$b yMax] / double($dbu) + $halo}]]
  }
  return $boxes
}

# A box less the obstacles, as rectangles in slabs of y. The placer does
# not count macros inside a region against its area, so a region must leave
# them out. Slits under 40 um (between the header macros) are dropped.
proc box_minus {box obstacles} {
  lassign $box x0 y0 x1 y1
  set ys [list $y0 $y1]
  set cuts {}
  foreach o $obstacles {
    lassign $o ox0 oy0 ox1 oy1
    if {$ox1 <= $x0 || $ox0 >= $x1 || $oy1 <= $y0 || $oy0 >= $y1} continue
    lappend cuts $o
    lappend ys [expr {max($y0, $oy0)}] [expr {min($y1, $oy1)}]
  }
  set ys [lsort -real -unique $ys]
  set rects {}
  foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
    set xs [list [list $x0 $x1]]
    foreach o $cuts {
      lassign $o ox0 oy0 ox1 oy1
      if {$oy1 <= $ya || $oy0 >= $yb} continue
      set next {}
      foreach span $xs {
        lassign $span a b
        if {$ox1 <= $a || $ox0 >= $b} {
          lappend next $span
          continue
        }
        if {$ox0 > $a} { lappend next [list $a $ox0] }
        if {$ox1 < $b} { lappend next [list $ox1 $b] }
      }
      set xs $next
    }
    foreach span $xs {
      lassign $span a b
      if {$b - $a >= 40.0} { lappend rects [list $a $ya $b $yb] }
    }
  }
  return $rects
}

# Free area of a box: less the macros with their halos and fixed cells
proc free_area {block box halo} {
  lassign $box x0 y0 x1 y1
  set dbu [$block getDbUnitsPerMicron]
  set a [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set b [$inst getBBox]
    set h [expr {[$master isBlock] ? $halo : 0.0}]
    if {!([$master isBlock] || [$master getType] eq "CORE_WELLTAP")} continue
    set bx0 [expr {max($x0, [$b xMin] / double($dbu) - $h)}]
    set by0 [expr {max($y0, [$b yMin] / double($dbu) - $h)}]
    set bx1 [expr {min($x1, [$b xMax] / double($dbu) + $h)}]
    set by1 [expr {min($y1, [$b yMax] / double($dbu) + $h)}]
    if {$bx1 > $bx0 && $by1 > $by0} {
      set a [expr {$a - ($bx1 - $bx0) * ($by1 - $by0)}]
    }
  }
  return $a
}

# The region boxes: the band's and the front-end sections' share of the
# west strip follows their cell area; the north region is the north strip.
proc region_boxes {block halo area} {
  if {$::env(FLOORPLAN) eq "rows"} {
    return [row_region_boxes $block $halo $area]
  }
  set areas [dict create]
  foreach a [tsu_areas $block $halo] {
    dict set areas [lindex $a 0] [lindex [lindex $a 1] 0]
  }
  foreach r {west_s0 west_s1 west_band west_s2 west_s3 band north} {
    set need($r) 0.0
  }
  dict for {u a} $area {
    set r [region_of $u]
    set need($r) [expr {$need($r) + $a}]
  }
  lassign [dict get $areas west_s0] wx0 - wx1 top
  lassign [dict get $areas west_s3] - bottom
  lassign [dict get $areas band] - band_y0 band_x1 band_y1
  set strip_w [expr {$wx1 - $wx0}]

  # Density of the band over its own box and the west section beside it;
  # the section grows north and south until the band's density is no more
  # than that of the front-end sections.
  set band_free [free_area $block [list $wx1 $band_y0 $band_x1 $band_y1] $halo]
  set fe_need [expr {$need(west_s0) + $need(west_s1) + $need(west_s2) + $need(west_s3)}]
  set grow 0.0
  while {1} {
    set y0 [expr {$band_y0 - $grow}]
    set y1 [expr {$band_y1 + $grow}]
    set band_d [expr {$need(band) / ($band_free + $strip_w * ($y1 - $y0))}]
    set fe_d [expr {$fe_need / ($strip_w * (($top - $bottom) - ($y1 - $y0)))}]
    if {$band_d <= $fe_d || $grow > 400} break
    set grow [expr {$grow + 2.72}]
  }
  # Rows of 2.72 um
  set y0 [expr {$band_y0 - $grow}]
  set y1 [expr {$band_y1 + $grow}]
  # The front-end sections share what is left, in proportion to their area
  set north_h [expr {$top - $y1}]
  set south_h [expr {$y0 - $bottom}]
  set s0_h [expr {$north_h * $need(west_s0) / ($need(west_s0) + $need(west_s1))}]
  set s3_h [expr {$south_h * $need(west_s3) / ($need(west_s2) + $need(west_s3))}]
  set boxes [dict create]
  dict set boxes west_s0 [list $wx0 [expr {$top - $s0_h}] $wx1 $top]
  dict set boxes west_s1 [list $wx0 $y1 $wx1 [expr {$top - $s0_h}]]
  dict set boxes band    [list $wx0 $y0 $band_x1 $y1]
  dict set boxes west_s2 [list $wx0 [expr {$bottom + $s3_h}] $wx1 $y0]
  dict set boxes west_s3 [list $wx0 $bottom $wx1 [expr {$bottom + $s3_h}]]
  dict set boxes north   [dict get $areas north]
  return [list $boxes [array get need]]
}

# rows: the south strip is shared out among the front ends at the middle
# of each gap. In the north strip the units of the north pins take a
# section in the middle, as wide as the strip's density requires.
proc row_region_boxes {block halo area} {
  set areas [dict create]
  foreach a [tsu_areas $block $halo] {
    dict set areas [lindex $a 0] [lindex [lindex $a 1] 0]
  }
  foreach r {fe0 fe1 fe2 fe3 fe4 fe5 fe6 fe7 band north} {
    set need($r) 0.0
  }
  dict for {u a} $area {
    set r [region_of $u]
    set need($r) [expr {$need($r) + $a}]
  }
  foreach k {0 1 2 3 4} {
    lassign [dict get $areas gap_n$k] x0 - x1
    set mid($k) [expr {($x0 + $x1) / 2.0}]
  }
  lassign [dict get $areas north] nx0 ny0 nx1 ny1
  lassign [dict get $areas south] sx0 sy0 sx1 sy1
  if {$::env(FE_SIDE) eq "band"} {
    return [band_region_boxes $areas [array get need] [array get mid]]
  }
  set north_need [expr {$need(fe0) + $need(fe1) + $need(fe2) + $need(fe3) + $need(north)}]
  set north_density [expr {$north_need / (($nx1 - $nx0) * ($ny1 - $ny0))}]
  set north_width [expr {$need(north) / ($north_density * ($ny1 - $ny0))}]

  # North strip west to east: fe0, fe1, north units, fe2, fe3, each front
  # end as wide as its share of the front ends' area
  set fe_need [expr {$north_need - $need(north)}]
  set fe_width [expr {($nx1 - $nx0) - $north_width}]
  set boxes [dict create]
  set x $nx0
  foreach r {fe0 fe1 north fe2 fe3} {
    if {$r eq "north"} {
      set w $north_width
    } else {
      set w [expr {$fe_width * $need($r) / $fe_need}]
    }
    set x1 [expr {$r eq "fe3" ? $nx1 : $x + $w}]
    dict set boxes $r [list $x $ny0 $x1 $ny1]
    set x $x1
  }
  dict set boxes fe4   [list $sx0 $sy0 $mid(1) $sy1]
  dict set boxes fe5   [list $mid(1) $sy0 $mid(2) $sy1]
  dict set boxes fe6   [list $mid(2) $sy0 $mid(3) $sy1]
  dict set boxes fe7   [list $mid(3) $sy0 $sx1 $sy1]
  dict set boxes band  [dict get $areas band]
  return [list $boxes [array get need]]
}

# FE_SIDE band: each front end in a slice of the band along its own ring,
# the band's units between the two rows of slices, and the north units in
# the north strip. The slices are as tall as the band's density allows.
proc band_region_boxes {areas needs mids} {
  array set need $needs
  array set mid $mids
  lassign [dict get $areas band] bx0 by0 bx1 by1
  lassign [dict get $areas headers] hx0 hy0 hx1 hy1
  set free [expr {($bx1 - $bx0) * ($by1 - $by0) - ($hx1 - $hx0) * ($hy1 - $hy0)}]
  set total $need(band)
  foreach r {fe0 fe1 fe2 fe3 fe4 fe5 fe6 fe7} {
    set total [expr {$total + $need($r)}]
  }
  set density [expr {$total / $free}]

  set boxes [dict create]
  foreach {row fes} {north {fe0 fe1 fe2 fe3} south {fe4 fe5 fe6 fe7}} {
    set row_need 0.0
    foreach r $fes {
      set row_need [expr {$row_need + $need($r)}]
    }
    set height($row) [expr {$row_need / ($density * ($bx1 - $bx0))}]
    set x $bx0
    foreach r $fes k {1 2 3 4} {
      set x1 [expr {$k == 4 ? $bx1 : $mid($k)}]
      if {$row eq "north"} {
        dict set boxes $r [list $x [expr {$by1 - $height($row)}] $x1 $by1]
      } else {
        dict set boxes $r [list $x $by0 $x1 [expr {$by0 + $height($row)}]]
      }
      set x $x1
    }
  }
  dict set boxes band  [list $bx0 [expr {$by0 + $height(south)}] $bx1 [expr {$by1 - $height(north)}]]
  dict set boxes north [dict get $areas north]
  return [list $boxes $needs]
}

# Creates the regions and groups, and writes the tables to REPORTS/units.txt
proc regions_create {block halo} {
  set unit [attribute_units $block]
  lassign [unit_areas $block $unit] area count
  lassign [region_boxes $block $halo $area] boxes needs

  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  set obstacles [macro_boxes $block $halo]
  dict for {name box} $boxes {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach rect [box_minus $box $obstacles] {
      lassign $rect x0 y0 x1 y1
      odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                                [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    dict set groups $name [odb::dbGroup_create $region $name]
  }
  dict for {id u} $unit {
    set r [region_of $u]
    [dict get $groups $r] addInst [dbInst_find $block $id]
  }

  set out [open $::env(REPORTS)/units.txt w]
  foreach chan [list stdout $out] {
    puts $chan "# cell area of the scan netlist by unit (regions.tcl)"
    puts $chan [format "%-10s %-8s %8s %12s" unit region cells area_um2]
    set total 0.0
    set cells 0
    foreach u [lsort [dict keys $area]] {
      puts $chan [format "%-10s %-8s %8d %12.0f" $u [region_of $u] [dict get $count $u] [dict get $area $u]]
      set total [expr {$total + [dict get $area $u]}]
      incr cells [dict get $count $u]
    }
    puts $chan [format "%-10s %-8s %8d %12.0f" all "" $cells $total]
    puts $chan ""
    puts $chan "# regions: box (um), free area less macros, halos and taps, density of the units' cells"
    puts $chan [format "%-8s %9s %9s %9s %9s %12s %12s %8s" region x0 y0 x1 y1 free_um2 cells_um2 density]
    foreach r [lsort [dict keys $boxes]] {
      set box [dict get $boxes $r]
      set free [free_area $block $box $halo]
      set need [dict get $needs $r]
      if {$r eq "band" && [dict exists $needs west_band]} {
        set need [expr {$need + [dict get $needs west_band]}]
      }
      puts $chan [format "%-8s %9.1f %9.1f %9.1f %9.1f %12.0f %12.0f %7.1f%%" $r {*}$box $free $need [expr {100.0 * $need / $free}]]
    }
  }
  close $out
}

# ============================================================================
# Legalization within the regions
# ============================================================================
# A cell without a group joins the region that holds its location, else
# the group of the cell driving its first input.
proc regions_adopt {block} {
  set regions [$block getRegions]
  if {[llength $regions] == 0} { return 0 }
  set boxes {}
  foreach region $regions {
    set group [lindex [$region getGroups] 0]
    foreach b [$region getBoundaries] {
      lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax] $group]
    }
  }
  set joined 0
  set pending {}
  foreach inst [$block getInsts] {
    if {![movable_cell $inst]} continue
    if {[$inst getGroup] ne "NULL"} continue
    lassign [$inst getLocation] x y
    set group ""
    foreach b $boxes {
      lassign $b x0 y0 x1 y1 g
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set group $g
        break
      }
    }
    if {$group eq ""} {
      lappend pending $inst
    } else {
      $group addInst $inst
      incr joined
    }
  }
  # Cells outside every region follow their driver, through chains of new
  # buffers, in rounds
  while {[llength $pending]} {
    set still {}
    foreach inst $pending {
      set group ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [[$other getInst] getGroup] ne "NULL"} {
            set group [[$other getInst] getGroup]
            break
          }
        }
        if {$group ne ""} break
      }
      if {$group eq ""} {
        lappend still $inst
      } else {
        $group addInst $inst
        incr joined
      }
    }
    if {[llength $still] == [llength $pending]} break
    set pending $still
  }

  # The rest (port and macro buffers) join the nearest region, because
  # the regions may leave no free row outside them.
  foreach inst $pending {
    lassign [$inst getLocation] x y
    set best ""
    foreach b $boxes {
      lassign $b x0 y0 x1 y1 g
      set dx [expr {$x < $x0 ? $x0 - $x : ($x >= $x1 ? $x - $x1 + 1 : 0)}]
      set dy [expr {$y < $y0 ? $y0 - $y : ($y >= $y1 ? $y - $y1 + 1 : 0)}]
      if {$best eq "" || $dx + $dy < $distance} {
        set best $g
        set distance [expr {$dx + $dy}]
      }
    }
    $best addInst $inst
    incr joined
  }
  puts "regions: $joined new cells joined a region, [llength $pending] of them the nearest one"
  return $joined
}

proc legalize {} {
  set block [ord::get_db_block]
  regions_adopt $block
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
}
