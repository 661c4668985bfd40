# ============================================================================
# macro_place.tcl : ring and header SRAM placement
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set halo $::env(MACRO_HALO)
set spacing $::env(MACRO_SPACING)
set north_strip $::env(NORTH_STRIP)
set south_strip $::env(SOUTH_STRIP)

# ============================================================================
# Macros by master
# ============================================================================
set rings {}
set headers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {g_ch\\?\[(\d+)\\?\]} [$inst getName] -> channel] && [string match *2kbyte* $master]} {
    dict set rings $channel $inst
  } elseif {[regexp {g_hdr\\?\[(\d+)\\?\]} [$inst getName] -> slot] && [string match *1kbyte* $master]} {
    dict set headers $slot $inst
  }
}
if {[dict size $rings] != 8 || [dict size $headers] != 2} {
  error "expected 8 ring and 2 header SRAMs, found [dict size $rings] and [dict size $headers]"
}

set ring_master [[dict get $rings 0] getMaster]
set ring_width [expr {[$ring_master getWidth] / double($dbu)}]
set ring_height [expr {[$ring_master getHeight] / double($dbu)}]
set header_master [[dict get $headers 0] getMaster]
set header_width [expr {[$header_master getWidth] / double($dbu)}]
set header_height [expr {[$header_master getHeight] / double($dbu)}]

# ============================================================================
# Placement grid
# ============================================================================
# x stays on the site grid. y moves so that the top edge lies 0.8 um above
# a multiple of 6.9 um, the offset at which the SRAM pins routed cleanly.
proc snap_x {x} {
  set origin $::core_lx
  return [format %.3f [expr {$origin + round(($x - $origin) / 0.46) * 0.46}]]
}

proc snap_y {y height} {
  set top [expr {$y + $height}]
  set top [expr {round(($top - 0.8) / 6.9) * 6.9 + 0.8}]
  return [format %.3f [expr {round(($top - $height) / 0.005) * 0.005}]]
}

proc place {inst x y orient} {
  set height [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    set height [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
  }
  place_macro -macro_name [$inst getName] -location [list [snap_x $x] [snap_y $y $height]] -orientation $orient
  $inst setPlacementStatus FIRM
}

# The placer fills channels between SRAMs with logic, which then congests
# their mouths. Soft blockages keep global placement out and let repair in.
# With PLACE_REGIONS the channels lie outside every region and need none;
# the placer also counts every soft blockage against each region's area.
proc soft_blockage {lx ly ux uy} {
  if {$::env(PLACE_REGIONS)} {
    return
  }
  set box [odb::dbBlockage_create $::block \
    [expr {round($lx * $::dbu)}] [expr {round($ly * $::dbu)}] \
    [expr {round($ux * $::dbu)}] [expr {round($uy * $::dbu)}]]
  $box setSoft
}

if {$::env(FLOORPLAN) eq "rows"} {
  # ==========================================================================
  # Ring rows along the north and south edges
  # ==========================================================================
  # Port 0 (bottom edge) faces the front ends in the strip outside the row,
  # port 1 (top edge) the band. The north row is mirrored (RING_ORIENT).
  # Five equal gaps across each row carry the nets between strip and band.
  set gap [expr {($core_ux - $core_lx - 4 * $ring_width) / 5.0}]
  if {$gap < $spacing} {
    error "ring gaps of [format %.1f $gap] um are below MACRO_SPACING ($spacing um)"
  }
  set north_y [expr {$core_uy - $north_strip - $ring_height}]
  set south_y [expr {$core_ly + $south_strip}]
  for {set k 0} {$k < 4} {incr k} {
    set x [expr {$core_lx + $gap + $k * ($ring_width + $gap)}]
    place [dict get $rings $k] $x $north_y [lindex $::env(RING_ORIENT) $k]
    place [dict get $rings [expr {$k + 4}]] $x $south_y [lindex $::env(RING_ORIENT) [expr {$k + 4}]]
  }

  # ==========================================================================
  # Header memories in the band
  # ==========================================================================
  # Side by side, their east edge HEADER_EAST from the core edge, so that the
  # coincidence and readout logic faces the east pins.
  set band_bottom [expr {$south_y + $ring_height}]
  set band_top $north_y
  set header_y [expr {($band_bottom + $band_top - $header_height) / 2}]
  if {$header_y - $band_bottom < $spacing} {
    error "central band of [expr {$band_top - $band_bottom}] um leaves less than $spacing um beside the header SRAMs"
  }
  set header_x1 [expr {$core_ux - $::env(HEADER_EAST) - $header_width}]
  set header_x0 [expr {$header_x1 - $spacing - $header_width}]
  place [dict get $headers 0] $header_x0 $header_y [lindex $::env(HEADER_ORIENT) 0]
  place [dict get $headers 1] $header_x1 $header_y [lindex $::env(HEADER_ORIENT) 1]

  cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14

  set left_box [[dict get $headers 0] getBBox]
  set right_box [[dict get $headers 1] getBBox]
  soft_blockage [expr {[$left_box xMax] / double($dbu) + $halo}] [expr {[$left_box yMin] / double($dbu)}] \
    [expr {[$right_box xMin] / double($dbu) - $halo}] [expr {[$left_box yMax] / double($dbu)}]
} else {
  # ============================================================================
  # Ring rows
  # ============================================================================
  # Port 0 (left and bottom edges) faces the front ends, port 1 (top and right
  # edges) the readout path in the central band. The north rows are mirrored
  # (RING_ORIENT) so that their port 1 faces south.
  set row_channel $::env(ROW_CHANNEL)
  set column_channel $::env(COLUMN_CHANNEL)
  set east_strip $::env(EAST_STRIP)
  set column_b [expr {$core_ux - $east_strip - $ring_width}]
  set column_a [expr {$column_b - $column_channel - $ring_width}]

  set row_y(0) [expr {$core_uy - $north_strip - $ring_height}]
  set row_y(1) [expr {$row_y(0) - $row_channel - $ring_height}]
  set row_y(3) [expr {$core_ly + $south_strip}]
  set row_y(2) [expr {$row_y(3) + $ring_height + $row_channel}]

  foreach row {0 1 2 3} {
    foreach column [list $column_a $column_b] channel [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
      place [dict get $rings $channel] $column $row_y($row) [lindex $::env(RING_ORIENT) $channel]
    }
  }

  # ============================================================================
  # Central band
  # ============================================================================
  # Both header memories sit at the west end of the band, so the coincidence
  # and readout logic has the east end beside its pins.
  set band_bottom [expr {$row_y(2) + $ring_height}]
  set band_top $row_y(1)
  set header_y [expr {($band_bottom + $band_top - $header_height) / 2}]
  if {$header_y - $band_bottom < $spacing} {
    error "central band of [expr {$band_top - $band_bottom}] um leaves less than $spacing um beside the header SRAMs"
  }
  place [dict get $headers 0] $column_a $header_y [lindex $::env(HEADER_ORIENT) 0]
  place [dict get $headers 1] [expr {$column_a + $header_width + $spacing}] $header_y [lindex $::env(HEADER_ORIENT) 1]

  # ============================================================================
  # Keep-outs
  # ============================================================================
  cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14

  foreach row {0 1 2 3} {
    set left_box [[dict get $rings [expr {2 * $row}]] getBBox]
    set right_box [[dict get $rings [expr {2 * $row + 1}]] getBBox]
    soft_blockage [expr {[$left_box xMax] / double($dbu) + $halo}] [expr {[$left_box yMin] / double($dbu)}] \
      [expr {[$right_box xMin] / double($dbu) - $halo}] [expr {[$left_box yMax] / double($dbu)}]
  }
  set left_box [[dict get $headers 0] getBBox]
  set right_box [[dict get $headers 1] getBBox]
  soft_blockage [expr {[$left_box xMax] / double($dbu) + $halo}] [expr {[$left_box yMin] / double($dbu)}] \
    [expr {[$right_box xMin] / double($dbu) - $halo}] [expr {[$left_box yMax] / double($dbu)}]

  # Mouths: each horizontal channel between ring rows, where it opens into the
  # west strip and where it crosses the column channel. The buses turn there.
  set mouth $::env(MOUTH_LENGTH)
  if {$mouth > 0} {
    set west_x [expr {$column_a - $halo}]
    set cross_lx [expr {$column_a + $ring_width}]
    set cross_ux [expr {$column_b}]
    set gaps [list [list [expr {$row_y(0) + $ring_height}] $core_uy] \
                   [list [expr {$row_y(1) + $ring_height}] $row_y(0)] \
                   [list [expr {$row_y(3) + $ring_height}] $row_y(2)] \
                   [list $core_ly $row_y(3)]]
    foreach gap $gaps {
      lassign $gap low high
      soft_blockage [expr {$west_x - $mouth}] $low $west_x $high
      soft_blockage $cross_lx $low $cross_ux $high
    }
  }

  # Channels: the horizontal gaps across both ring columns are left to the
  # ring ports and to routing, so that band logic is not spread over the rows.
  if {$::env(CHANNEL_BLOCKAGE)} {
    set gaps [list [list [expr {$row_y(0) + $ring_height}] $core_uy] \
                   [list [expr {$row_y(1) + $ring_height}] $row_y(0)] \
                   [list [expr {$row_y(3) + $ring_height}] $row_y(2)] \
                   [list $core_ly $row_y(3)]]
    foreach gap $gaps {
      lassign $gap low high
      soft_blockage [expr {$column_a - $halo}] $low [expr {min($core_ux, $column_b + $ring_width + $halo)}] $high
    }
  }
}

# ============================================================================
# Report
# ============================================================================
set report [open $::env(REPORTS)/macros.txt w]
foreach out [list stdout $report] {
  puts $out [format "%-28s %-6s %10s %10s %10s %10s" instance orient x y x_max y_max]
  foreach inst [concat [dict values $rings] [dict values $headers]] {
    set box [$inst getBBox]
    puts $out [format "%-28s %-6s %10.3f %10.3f %10.3f %10.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $report

write_db $::env(STAGE_OUT)
