# ============================================================================
# scan_stitch.tcl : stitch the scan chains by placement
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set chain_count   8
set lockup_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set dbu           [$block getDbUnitsPerMicron]

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# ============================================================================
# Clock domains
# ============================================================================
# Each flop is traced from its clock pin through buffers, inverters, clock
# gates and the test muxes to the functional clock ports behind it.
set functional_clocks {core_clk net_clk fab_clk}
set clock_sources [dict create]

proc clock_ports {net} {
  set key [$net getName]
  if {[dict exists $::clock_sources $key]} {
    return [dict get $::clock_sources $key]
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)} { set pins {A} }
      {__mux2i?_}                                 { set pins {A0 A1} }
      {__s?dlclkp_}                               { set pins {CLK} }
      default {
        error "clock net $key is driven by [plain_name [$inst getName]] ($master)"
      }
    }
    foreach pin $pins {
      set input [[$inst findITerm $pin] getNet]
      if {$input ne "NULL"} {
        lappend ports {*}[clock_ports $input]
      }
    }
  }
  set ports [lsort -unique $ports]
  dict set ::clock_sources $key $ports
  return $ports
}

set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![regexp {__s(e?df)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan flop [plain_name [$inst getName]] has no clock"
  }
  set domain {}
  foreach port [clock_ports $clock] {
    if {$port in $functional_clocks} {
      lappend domain $port
    }
  }
  if {[llength $domain] != 1} {
    error "scan flop [plain_name [$inst getName]] is clocked from {$domain}"
  }
  lappend flops $inst
  dict set domain_of [$inst getName] [lindex $domain 0]
}

puts [format "%-10s %8s" domain flops]
foreach domain $functional_clocks {
  set count [llength [lsearch -all [dict values $domain_of] $domain]]
  puts [format "%-10s %8d" $domain $count]
}
puts [format "%-10s %8d" total [llength $flops]]

# ============================================================================
# Provisional hookup
# ============================================================================
foreach inst $flops {
  [$inst findITerm SCD] disconnect
}

# Synthesis drives each scan_out through a buffer from a tie cell. The
# buffers stay as port drivers, and the ties go once nothing else uses them.
set tie_nets {}
set tie_cells {}
set scan_out_input [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set driver [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
  set tied 0
  if {$driver ne "NULL" && [regexp {__buf_} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie [[$input getNet] getFirstOutput]
    set tied [expr {$tie ne "NULL" && [regexp {__conb_} [[[$tie getInst] getMaster] getName]]}]
  }
  if {!$tied} {
    error "scan_out\[$chain\] is not driven by a buffer from a tie cell"
  }
  lappend tie_nets [$input getNet]
  lappend tie_cells [$tie getInst]
  $input disconnect
  dict set scan_out_input $chain $input
}

# ============================================================================
# Order by placement
# ============================================================================
# A synchronizer's first stage is followed by its own second stage, so its
# output never feeds another flop or a scan_out port.
set partner_of [dict create]
foreach inst $flops {
  if {![regexp {^(.*)\.u_stage1$} [$inst getName] -> prefix]} {
    continue
  }
  set partner [$block findInst "$prefix.u_stage2"]
  if {$partner ne "NULL" && [dict exists $domain_of [$partner getName]]
      && [dict get $domain_of [$inst getName]] eq [dict get $domain_of [$partner getName]]} {
    dict set partner_of [$inst getName] $partner
    dict set partner_of [$partner getName] {}
  }
}

set units [dict create]
foreach inst $flops {
  set name [$inst getName]
  set members [list $inst]
  if {[dict exists $partner_of $name]} {
    if {[dict get $partner_of $name] eq {}} {
      continue
    }
    lappend members [dict get $partner_of $name]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend units [dict get $domain_of $name] [list $x $y $members]
}

set die [$block getDieArea]
set die_top [$die yMax]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]

# Horizontal bands from the north, each run the other way to the last.
proc serpentine {units band first_westward} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {($::die_top - $y) / $band}]
    set westward [expr {($row % 2 == 0) == $first_westward}]
    lappend keyed [list $row [expr {$westward ? -$x : $x}] $unit]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set ordered {}
  foreach entry $keyed {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc path_length {units} {
  set length 0
  set previous {}
  foreach unit $units {
    lassign $unit x y
    if {$previous ne {}} {
      lassign $previous px py
      incr length [expr {abs($x - $px) + abs($y - $py)}]
    }
    set previous $unit
  }
  return $length
}

# The smaller domains lead, so that the crossings between clock trees
# gather in the first chain. The band height is the one that gives the
# largest domain its shortest path.
set domain_order [lsort -command {apply {{a b} {
  expr {[llength [dict get $::units $a]] - [llength [dict get $::units $b]]}
}}} [dict keys $units]]
set major [lindex $domain_order end]

set band 0
set best_length 0
foreach height {15 20 25 30 40 50 60} {
  set length [path_length [serpentine [dict get $units $major] [expr {$height * $dbu}] 0]]
  if {$band == 0 || $length < $best_length} {
    set band [expr {$height * $dbu}]
    set best_length $length
  }
}
puts "serpentine band: [expr {$band / $dbu}] um"

set sequence {}
set last_x [$die xMin]
foreach domain $domain_order {
  set ordered [serpentine [dict get $units $domain] $band [expr {$last_x > $die_middle}]]
  foreach unit $ordered {
    lassign $unit x y members
    foreach inst $members {
      lappend sequence $inst
    }
  }
  set last_x [lindex $ordered end 0]
}

# ============================================================================
# Split into chains
# ============================================================================
# Cuts fall between units, so a pair is never split, and no chain may end
# on a first stage that stands alone.
set chains {}
set start 0
set total [llength $sequence]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count - 1}]
  if {$chain < $chain_count - 1} {
    while {$end + 1 < $total && [string match *.u_stage1 [[lindex $sequence $end] getName]]
           && [string match *.u_stage2 [[lindex $sequence [expr {$end + 1}]] getName]]} {
      incr end
    }
    while {[string match *.u_stage1 [[lindex $sequence $end] getName]] && $end > $start} {
      incr end -1
    }
  }
  lappend chains [lrange $sequence $start $end]
  set start [expr {$end + 1}]
}

# ============================================================================
# Stitch
# ============================================================================
# Where a chain passes from one clock tree to another, a lockup latch on
# the launching flop's clock holds the bit for the low phase, so that skew
# between the trees cannot cause a hold race.
proc output_net {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $output connect $net
  }
  return $net
}

set lockups {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  if {![llength $members]} {
    error "chain $chain is empty"
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $net
  }
  set previous {}
  set serial 0
  foreach inst $members {
    if {$previous ne {} && [dict get $domain_of [$previous getName]] ne [dict get $domain_of [$inst getName]]} {
      set name "scan_lockup_${chain}_[incr serial]"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      lappend lockups [list $name $chain [dict get $domain_of [$previous getName]] \
                         [dict get $domain_of [$inst getName]] [$previous getName]]
      set net $latch_net
    }
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
    set previous $inst
  }

  [dict get $scan_out_input $chain] connect $net
}

foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getITerms]] == 1} {
    [$net getFirstOutput] disconnect
    odb::dbNet_destroy $net
  }
}
foreach inst [lsort -unique $tie_cells] {
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

# ============================================================================
# Trace and report
# ============================================================================
# Each chain is followed again in the database, from scan_in through SCD,
# lockup D and Q to the input of its scan_out buffer.
set scan_out_net [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [[$port_net getFirstOutput] getInst]
  dict set scan_out_net [[[$driver findITerm A] getNet] getName] $chain
}

set chain_lines {}
set stitched [dict create]
set problems {}
puts ""
puts [format "%-6s %-12s %-12s %7s %8s %10s" chain in out flops lockups wire_mm]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chain_lines "chain $chain"
  lappend chain_lines "in scan_in\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set latches 0
  set wire 0
  set last {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SCD" && [dict exists $domain_of [$inst getName]])
          || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
        lappend next $inst
      }
    }
    if {[llength $next] > 1} {
      lappend problems "chain $chain forks at net [plain_name [$net getName]]"
      break
    }
    if {![llength $next]} {
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $stitched [$inst getName]]} {
      lappend problems "chain $chain loops at [plain_name [$inst getName]]"
      break
    }
    dict set stitched [$inst getName] $chain
    if {$last ne {}} {
      lassign [$last getLocation] px py
      lassign [$inst getLocation] x y
      incr wire [expr {abs($x - $px) + abs($y - $py)}]
    }
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend chain_lines "lockup [$inst getName]"
      incr latches
    } else {
      lappend chain_lines "flop [plain_name [$inst getName]]"
      incr length
      set last_flop $inst
    }
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }
  lappend chain_lines "out scan_out\[$chain\]"
  puts [format "%-6d %-12s %-12s %7d %8d %10.1f" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
          $length $latches [expr {double($wire) / $dbu / 1000}]]
  if {!$length} {
    lappend problems "chain $chain is empty"
    continue
  }
  if {![dict exists $scan_out_net [$net getName]] || [dict get $scan_out_net [$net getName]] != $chain} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[string match *.u_stage1 [$last_flop getName]]} {
    lappend problems "chain $chain ends on synchronizer stage [plain_name [$last_flop getName]]"
  }
}

puts ""
puts [format "%-20s %6s %-10s %-10s %s" lockup chain from to launching_flop]
foreach lockup $lockups {
  lassign $lockup name chain from to launch
  puts [format "%-20s %6d %-10s %-10s %s" $name $chain $from $to [plain_name $launch]]
}
puts "lockup latches: [llength $lockups]"

set unstitched 0
foreach inst $flops {
  if {![dict exists $stitched [$inst getName]]} {
    incr unstitched
    if {$unstitched <= 10} {
      puts "unstitched: [plain_name [$inst getName]]"
    }
  }
}
if {$unstitched} {
  lappend problems "$unstitched scan flops are on no chain"
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "ERROR: $problem"
  }
  error "scan chains are broken"
}

# ============================================================================
# Scan input buffers
# ============================================================================
# buffer_ports in resize.tcl met the scan inputs without loads, so each one
# gets its port buffer here, beside its pin. A buf_4 there exceeded its
# capacitance limit on three chains (0.40 pF against 0.35 pF at ss).
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set box [$bterm getBBox]
  insert_buffer -net [get_nets [[$bterm getNet] getName]] \
    -buffer_cell sky130_fd_sc_hd__buf_8 \
    -buffer_name scan_in_buffer -net_name scan_in_net \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# The stitch makes its nets after the electrical repair of 3_2_resize: in
# r27 the net from the last register of chain 0 to the buffer of
# scan_out[0] crossed the die unbuffered (854.8 fF, 11.9 ns of slew at ss).
source $::env(FLOW_DIR)/scripts/dont_use.tcl
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# The lockup latches stand on their launching flops until legalized.
legalize
check_placement

set chain_file [open "[file rootname $::env(STAGE_OUT)].chains" w]
puts $chain_file [join $chain_lines "\n"]
close $chain_file

write_db $::env(STAGE_OUT)
