# ============================================================================
# floorplan.tcl : core outline from the scan netlist area
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)

# ============================================================================
# Cell and macro area
# ============================================================================
# The core holds the netlist after scan_replace, whose choice of scan cells
# is measured in a scratch session rather than guessed here.
set ::env(SCAN_AREA_FILE) $::env(REPORTS)/scan_area.txt
exec openroad -no_init -threads $::env(NUM_CORES) -exit $::env(FLOW_DIR)/scripts/scan_area.tcl >@ stdout 2>@ stderr
set cell_area [string trim [exec cat $::env(SCAN_AREA_FILE)]]

set macro_area 0.0
set macro_halo_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set macro_area [expr {$macro_area + $width * $height}]
  set macro_halo_area [expr {$macro_halo_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
  if {[string match *2kbyte* [$master getName]]} {
    set ring_width $width
    set ring_height $height
  } else {
    set header_height $height
  }
}

# ============================================================================
# Outline from utilization
# ============================================================================
set util $::env(CORE_UTIL_TARGET)
set aspect $::env(CORE_ASPECT)
set core_area [expr {$cell_area / $util + $macro_halo_area}]
set core_width [expr {sqrt($core_area / $aspect)}]

# ============================================================================
# Outline from the macro arrangement
# ============================================================================
# columns: two ring columns with a channel between them and a front-end
# strip to the west. North to south: interface strip, two ring rows, the
# central band with the header memories, two ring rows and a south strip.
# rows: one row of four rings along the north edge and one along the south
# edge, the front ends in the strips outside them, and the band between the
# rows. Each row needs its four rings and five gaps across.
set spacing $::env(MACRO_SPACING)
set north_strip $::env(NORTH_STRIP)
set south_strip $::env(SOUTH_STRIP)
set band_height [expr {$header_height + 2 * $spacing}]

if {$::env(FLOORPLAN) eq "rows"} {
  set min_width [expr {4 * $ring_width + 5 * $spacing}]
  set min_height [expr {2 * $ring_height + 4 * $halo + $north_strip + $south_strip + $band_height}]
} else {
  set row_channel $::env(ROW_CHANNEL)
  set column_channel $::env(COLUMN_CHANNEL)
  set east_strip $::env(EAST_STRIP)
  set west_strip_min $::env(WEST_STRIP_MIN)
  set min_width [expr {$west_strip_min + 2 * $ring_width + $column_channel + $east_strip}]
  set min_height [expr {4 * $ring_height + 2 * $row_channel + $north_strip + $south_strip + $band_height}]
}
set min_width [expr {max($min_width, $min_height / $aspect)}]

set binding utilization
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set binding "fixed outline"
}
if {$core_width < $min_width} {
  set core_width $min_width
  set binding "macro arrangement"
}

# Snap to the placement site: 0.46 um across, 2.72 um rows.
set site_width 0.46
set row_height 2.72
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $aspect / $row_height) * $row_height}]

set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site unithd

source $::env(PLATFORM_DIR)/make_tracks.tcl

# ============================================================================
# Tie cells
# ============================================================================
# Synthesis leaves one tie cell for each constant, which strung the SRAMs'
# constant pins across the whole die on two nets (32 ns of slew at ss in
# run r22). Every load gets a tie cell of its own.
set tie_library [get_name [get_property [lindex [get_lib_cells sky130_fd_sc_hd__conb_1] 0] library]]
foreach port {LO HI} {
  repair_tie_fanout -separation 2 $tie_library/sky130_fd_sc_hd__conb_1/$port
}

# ============================================================================
# Report
# ============================================================================
set free_area [expr {$core_width * $core_height - $macro_halo_area}]
set report [open $::env(REPORTS)/floorplan.txt w]
foreach out [list stdout $report] {
  puts $out [format "%-34s %12.1f" "scan netlist cell area (um2)" $cell_area]
  puts $out [format "%-34s %12.1f" "macro area (um2)" $macro_area]
  puts $out [format "%-34s %12.1f" "macro area with halo (um2)" $macro_halo_area]
  puts $out [format "%-34s %12.1f" "width from utilization (um)" [expr {sqrt($core_area / $aspect)}]]
  puts $out [format "%-34s %12.1f" "width from macros (um)" $min_width]
  puts $out [format "%-34s %12s" "binding" $binding]
  puts $out [format "%-34s %12.2f x %.2f" "core (um)" $core_width $core_height]
  puts $out [format "%-34s %12.2f x %.2f" "die (um)" $die_width $die_height]
  puts $out [format "%-34s %12.1f" "free area (um2)" $free_area]
  puts $out [format "%-34s %12.1f" "utilization (%)" [expr {100.0 * $cell_area / $free_area}]]
}
close $report

write_db $::env(STAGE_OUT)
