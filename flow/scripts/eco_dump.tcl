# ============================================================================
# eco_dump.tcl : netlist and placement of a database as a table
# ============================================================================

read_db $::env(ECO_DUMP_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chan [open $::env(ECO_DUMP_OUT) w]

# ---- ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
  puts $chan [join [list port [$bterm getName] [$bterm getIoType] $net_name] \t]
}

# ---- instances
# inst NAME MASTER X_UM Y_UM STATUS then PIN NET pairs, signal pins only
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set fields [list inst [$inst getName] [[$inst getMaster] getName] \
                [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
                [$inst getPlacementStatus]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend fields [[$iterm getMTerm] getName] [$net getName]
  }
  puts $chan [join $fields \t]
}
close $chan
puts "eco_dump: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
