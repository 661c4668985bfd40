# ============================================================================
# pin_place.tcl : block pins by edge in bus order
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set dbu [$block getDbUnitsPerMicron]

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc span {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box yMin] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

proc pin_group {edge low high names} {
  set_io_pin_constraint -pin_names $names -region $edge:[format %.2f $low]-[format %.2f $high]
  set_io_pin_constraint -group -order -pin_names $names
}

set rings {}
set headers {}
foreach inst [$block getInsts] {
  if {[regexp {g_ch\\?\[(\d+)\\?\]} [$inst getName] -> channel] && [[$inst getMaster] isBlock]} {
    dict set rings $channel $inst
  } elseif {[regexp {g_hdr\\?\[(\d+)\\?\]} [$inst getName] -> slot] && [[$inst getMaster] isBlock]} {
    dict set headers $slot $inst
  }
}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Central band between the inner ring rows
if {$::env(FLOORPLAN) eq "rows"} {
  set band_low [lindex [span [dict get $rings 4]] 1]
  set band_high [lindex [span [dict get $rings 0]] 0]
} else {
  set band_low [lindex [span [dict get $rings 4]] 1]
  set band_high [lindex [span [dict get $rings 2]] 0]
}
set band_mid [expr {($band_low + $band_high) / 2}]


# ============================================================================
# West: sample bus beside each ring row
# ============================================================================
# columns: channels 2r and 2r+1 share ring row r, and their front ends sit
# beside it. rows: channels 0 to 3 beside the north row, 4 to 7 beside the
# south row. Each channel has 24 bits.
if {$::env(FLOORPLAN) eq "rows"} {
  set groups {{0 96} {4 96}}
} else {
  set groups {{0 48} {2 48} {4 48} {6 48}}
}
foreach group $groups {
  lassign $group channel width
  lassign [span [dict get $rings $channel]] low high
  if {$::env(FLOORPLAN) eq "rows"} {
    # the strip beside the row holds the front ends
    if {$channel == 0} {
      set high [expr {$die_height - 20}]
    } else {
      set low 20
    }
  }
  set first [expr {24 * $channel}]
  set names {}
  for {set bit [expr {$first + $width - 1}]} {$bit >= $first} {incr bit -1} {
    lappend names "smp_data\[$bit\]"
  }
  pin_group left $low $high $names
}
pin_group left [expr {$band_mid - 20}] [expr {$band_mid + 20}] {smp_valid core_clk}

# ============================================================================
# East: readout stream and links
# ============================================================================
set east [concat [bits link_in_data 64] link_in_valid [bits link_out_data 64] link_out_valid \
                 [bits ro_data 64] ro_valid ro_last ro_ready]
set east_span [expr {max(600.0, $band_high - $band_low)}]
pin_group right [expr {$band_mid - $east_span / 2}] [expr {$band_mid + $east_span / 2}] $east

# ============================================================================
# North: network time, trim word and AHB
# ============================================================================
set north [concat [bits nt_sec 40] [bits nt_cyc 28] nt_valid net_clk net_rst_n [bits trim_word 20] \
                  ahb_hsel [bits ahb_haddr 12] [bits ahb_htrans 2] ahb_hwrite [bits ahb_hsize 3] \
                  ahb_hready [bits ahb_hwdata 32] [bits ahb_hrdata 32] ahb_hreadyout ahb_hresp \
                  fab_clk fab_rst_n]
# With regions the north units fill the north strip, and the pins spread
# over the whole edge above it. Without them the north logic sits beside
# the west strip, and spreading the pins cost 2.4 ns of placed slack on
# the coincidence unit's inputs (run r22), so they stay above that strip.
set west_strip [expr {[[[dict get $rings 0] getBBox] xMin] / double($dbu)}]
if {$::env(PLACE_REGIONS)} {
  pin_group top 20 [expr {$die_width - 20}] $north
} else {
  pin_group top 20 $west_strip $north
}

# ============================================================================
# South: reset and test
# ============================================================================
set south [concat core_rst_n scan_clk test_mode scan_en [bits scan_in 8] [bits scan_out 8]]
pin_group bottom 20 $west_strip $south

# ============================================================================
# Placement
# ============================================================================
set expected [llength [$block getBTerms]]
set placed [expr {[llength [concat $east $north $south]] + 192 + 2}]
if {$placed != $expected} {
  error "pin lists name $placed of $expected block pins"
}

place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER) -corner_avoidance 20

write_db $::env(STAGE_OUT)
