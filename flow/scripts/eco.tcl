# ============================================================================
# eco.tcl : functional patch, placement and route of the second stepping
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set stage    [file rootname [file tail $::env(STAGE_OUT)]]
set out_base [file rootname $::env(STAGE_OUT)]
set db       [ord::get_db]
set started  [clock seconds]

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# The base counts as routed when any signal net has wires.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts "eco: base [expr {$routed ? {routed} : {placed, not routed}}]"

write_def [file dirname $::env(STAGE_OUT)]/base.def

# The base's own antenna faults, before the edits
set base_antenna_nets 0
if {$routed} {
  set base_antenna_nets [check_antennas]
}

# The base's logic cells, so that the antenna round below knows how many
# cells the ECO has changed (added, removed, resized or moved), counted as
# eco_count.py counts them from the DEF files
proc logic_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {__(fill|tapvpwrvgnd|decap)_} $master]} {
      dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}
set base_cells [logic_cells $block]

# ============================================================================
# Edits
# ============================================================================
if {$routed} {
  remove_fillers
  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_LAYER_MIN)-$::env(MAX_ROUTING_LAYER)
  foreach layer {met1 met2 met3 met4} adjustment $::env(GRT_LAYER_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental -allow_congestion
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

set new_insts {}
set touched [dict create]
set removed 0
set chain_before [dict create]

set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    cell {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name"
      }
      lappend new_insts [odb::dbInst_create $block $master $name]
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields - inst_name pin net_name
      set iterm [[find_inst $inst_name] findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      $iterm connect [find_net $net_name]
      dict set touched $net_name 1
    }
    disconnect {
      lassign $fields - inst_name pin
      set iterm [[find_inst $inst_name] findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
      }
    }
    remove {
      set inst [find_inst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched [$net getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    chain {
      dict lappend chain_before [plain_name [lindex $fields 2]] [plain_name [lindex $fields 1]]
    }
    default {
      error "eco: unknown edit: $line"
    }
  }
}
close $edits

# Nets of the patch that lost every pin
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dropped
  }
}
global_connect
puts "eco: [llength $new_insts] cells added, $removed removed, $dropped nets dropped, [dict size $touched] nets touched"

# ============================================================================
# Drive of the new cells
# ============================================================================
# A new gate may take over every load of a register output, so each one is
# sized by its load count. The resizer cannot do this alone here: buffering
# a net needs its loads free, and those are held.
source $::env(FLOW_DIR)/scripts/dont_use.tcl
set resized 0
foreach inst $new_insts {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master_name -> family strength]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
  set wanted_strength [expr {$loads <= 2 ? 1 : $loads <= 4 ? 2 : $loads <= 8 ? 4 : 8}]
  foreach candidate [list $wanted_strength 4 2 1] {
    if {$candidate < $strength || $candidate > $wanted_strength} {
      continue
    }
    set master [$db findMaster ${family}_$candidate]
    if {$master ne "NULL"} {
      if {$candidate != $strength} {
        $inst swapMaster $master
        incr resized
      }
      break
    }
  }
}
puts "eco: $resized new cells sized up for their loads"

# ============================================================================
# Placement of the new cells
# ============================================================================
# Each new cell starts at the centre of the placed cells it connects to,
# new cells placed before it included, in a few rounds for chains of new
# cells.
set placed_new [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[lsearch -exact $new_insts $neighbour] >= 0 && ![dict exists $placed_new [$neighbour getName]]} {
          continue
        }
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed_new [$inst getName] 1
    }
  }
}
if {[dict size $placed_new] != [llength $new_insts]} {
  error "eco: [expr {[llength $new_insts] - [dict size $placed_new]}] new cells have no placed neighbour"
}

# Every unchanged cell is locked while the new ones are legalized.
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
set wanted [dict create]
foreach inst $new_insts {
  dict set wanted [$inst getName] [$inst getLocation]
}
legalize

# ============================================================================
# Sizing on the new cells' paths
# ============================================================================
# A count of loads misses a long wire that a new gate takes over from a
# register (eco_cell_37 drove 44 fF at 1.45 ns slew in run r22), so the
# resizer sizes the new cells on the placed wires. Every base cell is
# dont_touch, so nothing else changes, and the new cells are legalized again.
estimate_parasitics -placement
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set masters_before [dict create]
foreach inst $new_insts {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -repair_tns 100 -max_passes 20 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp
foreach inst $held {
  $inst setDoNotTouch 0
}
set sized 0
foreach inst $new_insts {
  if {[[$inst getMaster] getName] ne [dict get $masters_before [$inst getName]]} {
    incr sized
  }
}
puts "eco: $sized new cells sized on their paths"
legalize

foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement

set dbu [$block getDbUnitsPerMicron]
set moves {}
foreach inst $new_insts {
  lassign [dict get $wanted [$inst getName]] x0 y0
  lassign [$inst getLocation] x y
  lappend moves [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
set moves [lsort -real $moves]
puts [format "eco: legalization moved new cells by %.1f um at most, %.1f um at the median" \
        [lindex $moves end] [lindex $moves [expr {[llength $moves] / 2}]]]

# ============================================================================
# Route
# ============================================================================
if {$routed} {
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets destroyed"
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/${stage}_congestion.rpt

  detailed_route \
    -output_drc $::env(REPORTS)/${stage}_drc.rpt \
    -output_maze $::env(LOGS)/${stage}_maze.log \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -verbose 1

  # Rerouted long nets can break the antenna rule again, and the base may
  # keep faults of its own. One round of antenna repair (antenna.tcl) and a
  # detailed route follow, if its diodes fit in the cells that the ECO may
  # still change (ECO_COUNT_LIMIT); if not, they are removed before any wire
  # is made for them, and the nets stay over the ratio.
  source $::env(FLOW_DIR)/scripts/antenna.tcl
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set cells_now [logic_cells $block]
  set changed 0
  dict for {name value} $cells_now {
    if {![dict exists $base_cells $name] || [dict get $base_cells $name] ne $value} {
      incr changed
    }
  }
  dict for {name value} $base_cells {
    if {![dict exists $cells_now $name]} {
      incr changed
    }
  }
  set budget [expr {$::env(ECO_COUNT_LIMIT) - $changed}]
  # If the round fails, for example where its legalization finds no room
  # for a diode (DPL-0036), its diodes are removed and the cells that it
  # held are released, as when they do not fit.
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
    }
  }
  set antenna_before [check_antennas]
  set round_failed 0
  if {[catch {repair_antennas_held 3} message]} {
    puts "eco: the antenna round failed: $message"
    set round_failed 1
    foreach inst $placed {
      $inst setPlacementStatus PLACED
    }
  }
  set diodes {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_now [$inst getName]]
        && [string match "*diode*" [[$inst getMaster] getName]]} {
      lappend diodes $inst
    }
  }
  if {$round_failed || [llength $diodes] > $budget} {
    foreach inst $diodes {
      odb::dbInst_destroy $inst
    }
    puts "eco: the antenna round [expr {$round_failed ? {failed with} : {needed}}]\
          [llength $diodes] diodes, against the $budget cells left of\
          $::env(ECO_COUNT_LIMIT) after $changed changed; none kept"
  } else {
    puts "eco: the antenna round added [llength $diodes] diodes, within the\
          $budget cells left of $::env(ECO_COUNT_LIMIT) after $changed changed"
  }
  # On the detailed route, the repair removes the wires of the nets that it
  # repairs, so the router runs again whether or not the diodes stay: in
  # r32's first ECO pass, which skipped it when they did not, 98 nets were
  # left without wires.
  if {$antenna_before > 0} {
    detailed_route \
      -output_drc $::env(REPORTS)/${stage}_drc.rpt \
      -output_maze $::env(LOGS)/${stage}_maze.log \
      -droute_end_iter $::env(DROUTE_END_ITER) \
      -verbose 1
  }
  puts "eco: the base broke the antenna rule on $base_antenna_nets nets, $antenna_before\
        after the ECO's route and [check_antennas] after its antenna round"
  check_antennas -report_file $::env(REPORTS)/${stage}_antennas.rpt

  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect

# ============================================================================
# Outputs
# ============================================================================
write_db $::env(STAGE_OUT)
write_def $out_base.def
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(fill|tapvpwrvgnd|decap)_} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_base.v
write_sdc $out_base.sdc

# Chains of the base with each new flop before the flop it was put ahead of
set chains_in [open $::env(ECO_CHAINS_IN)]
set chains_out [open $out_base.chains w]
set joined 0
while {[gets $chains_in line] >= 0} {
  if {[lindex $line 0] eq "flop" && [dict exists $chain_before [lindex $line 1]]} {
    foreach name [dict get $chain_before [lindex $line 1]] {
      puts $chains_out "flop $name"
      incr joined
    }
  }
  puts $chains_out $line
}
close $chains_in
close $chains_out
set expected 0
foreach names [dict values $chain_before] {
  incr expected [llength $names]
}
if {$joined != $expected} {
  error "eco: $joined of $expected new flops found their place in $::env(ECO_CHAINS_IN)"
}
puts "eco: $joined new flops joined the scan chains"

if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out_base.spef
}
puts "eco: done in [expr {[clock seconds] - $started}] s"
