# ============================================================================
# check_floorplan.tcl : placed tsu against floorplan and scan targets
# ============================================================================
# openroad -no_init -exit scripts/check_floorplan.tcl, with CHECK_DB (placed
# database), CHECK_CONFIG (flow settings) and CHECK_NETLIST_DB (database
# after scan_replace) in the environment.

set failures 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

proc pass {message} {
  puts "pass  $message"
}

proc finish {} {
  if {$::failures} {
    puts "check_floorplan: $::failures failed"
    exit 1
  }
  puts "check_floorplan: all passed"
  exit 0
}

# Any Tcl error counts as a failure, so a check that can't run never passes.
proc run_checks {body} {
  if {[catch {uplevel 1 $body} message]} {
    fail "check stopped: $message"
  }
}

foreach name {CHECK_DB CHECK_CONFIG CHECK_NETLIST_DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name is not set or names no file"
    finish
  }
}

# ============================================================================
# Targets
# ============================================================================
set util_low      46.0
set util_high     50.0
set halo          20.0
set facing_gap    60.0
set min_strip     14.0
set top_layer     met4
set supply_layer  met5
set scan_chains   8

# ============================================================================
# Settings file
# ============================================================================
# Reads 'export NAME = value' lines of config.mk, with continuations.
proc read_settings {file} {
  set settings {}
  set text [regsub -all {\\\n} [exec cat $file] " "]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  return $settings
}

set settings [read_settings $::env(CHECK_CONFIG)]
foreach name {MAX_ROUTING_LAYER PINS_WEST PINS_EAST PINS_NORTH PINS_SOUTH RING_ORIENT HEADER_ORIENT MACRO_HALO} {
  if {![dict exists $settings $name]} {
    fail "setting $name missing from $::env(CHECK_CONFIG)"
  }
}
if {$failures} {
  finish
}

# ============================================================================
# Databases
# ============================================================================
set netlist_db [odb::dbDatabase_create]
odb::read_db $netlist_db $::env(CHECK_NETLIST_DB)
set netlist_block [[$netlist_db getChip] getBlock]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc is_physical {master} {
  return [regexp {__(tapvpwrvgnd|fill|decap|diode)} [$master getName]]
}

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ============================================================================
# Utilization
# ============================================================================
run_checks {
  set halo_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set halo_area [expr {$halo_area + ([um [$box getDX]] + 2 * $halo) * ([um [$box getDY]] + 2 * $halo)}]
  }
  set netlist_area 0.0
  foreach inst [$netlist_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
      continue
    }
    set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
      continue
    }
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set free [expr {$core_area - $halo_area}]
  set util [expr {100.0 * $netlist_area / $free}]
  set text [format "utilization %.1f%% (scan netlist %.0f um2 over %.0f um2), placed %.1f%%" \
    $util $netlist_area $free [expr {100.0 * $placed_area / $free}]]
  if {$util < $util_low || $util > $util_high} {
    fail "$text, outside $util_low to $util_high%"
  } else {
    pass $text
  }
}

# ============================================================================
# Macros
# ============================================================================
run_checks {
  if {[llength $macros] != 10} {
    fail "[llength $macros] macros, expected 10"
  }
  set bad 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$name is [$inst getPlacementStatus], not fixed"
      incr bad
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "$name lies outside the core"
      incr bad
    }
    foreach {side gap} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                             south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
      if {$gap > 0 && [um $gap] < $halo + $min_strip} {
        fail [format "%s leaves a %.1f um strip to the %s core edge" $name [um $gap] $side]
        incr bad
      }
    }
    if {[regexp {g_ch\\?\[(\d+)\\?\]} $name -> channel]} {
      set expected [lindex [dict get $settings RING_ORIENT] $channel]
    } elseif {[regexp {g_hdr\\?\[(\d+)\\?\]} $name -> slot]} {
      set expected [lindex [dict get $settings HEADER_ORIENT] $slot]
    } else {
      set expected ""
    }
    if {[$inst getOrient] ne $expected} {
      fail "$name is [$inst getOrient], expected $expected"
      incr bad
    }
  }

  # Every SRAM edge carries pins, so every pair keeps the facing gap.
  foreach a $macros {
    foreach b $macros {
      if {[string compare [$a getName] [$b getName]] >= 0} {
        continue
      }
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      set gap_x [expr {max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax])}]
      set gap_y [expr {max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax])}]
      set gap [um [expr {max($gap_x, $gap_y)}]]
      if {$gap < $facing_gap - 0.5} {
        fail [format "%s and %s are %.1f um apart" [$a getName] [$b getName] $gap]
        incr bad
      }
    }
  }

  # Halo: no standard cell within it.
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      set reach [expr {round($halo * $dbu) - 1}]
      if {[$box xMax] > [$keep xMin] - $reach && [$box xMin] < [$keep xMax] + $reach &&
          [$box yMax] > [$keep yMin] - $reach && [$box yMin] < [$keep yMax] + $reach} {
        incr intruders
        break
      }
    }
  }
  if {$intruders} {
    fail "$intruders cells inside a macro halo of $halo um"
    incr bad
  }
  if {!$bad} {
    pass "macros: 10 placed and fixed, orientations, $facing_gap um gaps, $halo um halos"
  }
}

# ============================================================================
# Pins
# ============================================================================
run_checks {
  set die [$block getDieArea]
  set expected_side {}
  foreach {side setting} {west PINS_WEST east PINS_EAST north PINS_NORTH south PINS_SOUTH} {
    foreach pattern [dict get $settings $setting] {
      dict lappend expected_side $side $pattern
    }
  }
  set wrong {}
  set unplaced 0
  set high 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set sides {}
    dict for {side patterns} $expected_side {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend sides $side
        }
      }
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] != 1} {
      lappend wrong "$name matches [llength $sides] sides in the settings"
      continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      incr unplaced
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[[$box getTechLayer] getRoutingLevel] > [[[$block getTech] findLayer $top_layer] getRoutingLevel]} {
      incr high
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                              south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    if {$side ne [lindex $sides 0]} {
      lappend wrong "$name is on the $side edge, settings say [lindex $sides 0]"
    }
  }
  foreach message [lrange $wrong 0 4] {
    fail "pin $message"
  }
  if {[llength $wrong] > 5} {
    fail "[expr {[llength $wrong] - 5}] more pins as above"
  }
  if {$unplaced} {
    fail "$unplaced pins unplaced"
  }
  if {$high} {
    fail "$high signal pins above $top_layer"
  }
  if {![llength $wrong] && !$unplaced && !$high} {
    pass "pins: every signal pin on its edge, on $top_layer or below"
  }
}

# ============================================================================
# Layers
# ============================================================================
run_checks {
  set bad 0
  if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
    fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], expected $top_layer"
    incr bad
  }
  set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
  set above 0
  set decoder [odb::dbWireDecoder]
  set segments [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                     $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in $segments && [[$decoder getLayer] getRoutingLevel] > $top_level} {
        incr above
        break
      }
    }
  }
  if {$above} {
    fail "$above signal nets routed above $top_layer"
    incr bad
  }
  set supply_pins 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          fail "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
          incr bad
        } else {
          incr supply_pins
        }
      }
    }
  }
  if {!$supply_pins} {
    fail "no supply pins on $supply_layer"
    incr bad
  }
  if {!$bad} {
    pass "layers: signals up to $top_layer, $supply_pins supply pin shapes on $supply_layer"
  }
}

# ============================================================================
# Scan
# ============================================================================
run_checks {
  set plain 0
  set scan 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {__s(e?df)} $name]} {
      incr scan
    } elseif {[regexp {__e?df} $name]} {
      incr plain
    }
  }
  if {$plain} {
    fail "$plain flops without scan"
  } else {
    pass "scan: all $scan flops are scan flops"
  }

  # A chain is followed from scan_in[i] through SCD and Q to scan_out[i].
  # Buffers and lockup latches on the way are passed, not counted. Repair
  # buffers a flop's output for its functional loads too, so every buffer
  # below the net is searched, and exactly one scan input must be found.
  proc chain_step {net} {
    set queue [list $net]
    set passed {}
    set found {}
    set port ""
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
          set port $net
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          lappend found $inst
          continue
        }
        if {!(([regexp {__(clk)?(dly)?buf|__dlygate|__dlymetal} $master] && $pin eq "A")
              || ([regexp {__dlxtn} $master] && $pin eq "D"))} {
          continue
        }
        if {[dict exists $passed [$inst getName]]} {
          continue
        }
        dict set passed [$inst getName] 1
        set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Q"}]]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {[llength $found] == 1} {
      return [list flop [lindex $found 0]]
    }
    if {[llength $found] > 1} {
      return [list fork [llength $found]]
    }
    if {$port ne ""} {
      return [list end $port]
    }
    return [list end NULL]
  }

  set stitched 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
      continue
    }
    incr stitched
  }
  if {!$stitched} {
    puts "note  scan chains not stitched yet, chain order not checked"
  } else {
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set length 0
      set seen {}
      while {1} {
        lassign [chain_step $net] kind object
        if {$kind eq "end"} {
          set net $object
          break
        }
        if {$kind eq "fork"} {
          set net NULL
          break
        }
        if {[dict exists $seen [$object getName]]} {
          set net NULL
          break
        }
        dict set seen [$object getName] 1
        incr length
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
          break
        }
      }
      set reaches 0
      if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getName] eq "scan_out\[$chain\]"} {
            set reaches 1
          }
        }
      }
      if {!$reaches} {
        fail "chain $chain stops after $length flops before scan_out\[$chain\]"
      } else {
        pass "chain $chain: $length flops"
      }
    }
  }
}

finish
