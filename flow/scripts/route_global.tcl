# ============================================================================
# route_global.tcl : global route, repair on routed wires, antennas
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/report.tcl
source $::env(FLOW_DIR)/scripts/dont_use.tcl

set stage [file rootname [file tail $::env(STAGE_OUT)]]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ============================================================================
# Route
# ============================================================================
route_globally $stage

estimate_parasitics -global_routing
report_stage ${stage}_before_repair

# ============================================================================
# Repair on routed wires
# ============================================================================
# GRT_REPAIR lists the repairs to run: design (slew, capacitance), setup and
# hold.
set repairs $::env(GRT_REPAIR)
# The incremental route does not keep the first route's settings. Without
# -allow_congestion it stops with GRT-0232 on a route that overflows, and
# without a count it runs 50 congestion iterations.
if {[llength $repairs] > 0} {
  global_route -start_incremental -allow_congestion

  if {"design" in $repairs} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  if {"setup" in $repairs} {
    repair_timing -setup \
      -setup_margin $::env(SETUP_SLACK_MARGIN) \
      -repair_tns $::env(REPAIR_TNS_PERCENT) \
      -max_passes $::env(REPAIR_TIMING_PASSES)
  }
  # repair_timing -hold had not ended its first pass after 20 minutes in
  # incremental routing on r22's route. Each endpoint that misses the hold
  # margin on the routed wires gets one delay cell instead, where its setup
  # slack can carry it. The cells are made in the database, because
  # insert_buffer stopped in its own legalization here (SIGFPE in
  # pointOffMacro), and are legalized below.
  if {"hold" in $repairs} {
    set endpoints [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) \
                    -group_path_count 10000 -sort_by_slack] {
      set pin [get_property $path endpoint]
      dict set endpoints [get_full_name $pin] $pin
    }

    set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd1_1]
    set delayed 0
    dict for {name pin} $endpoints {
      if {[catch {sta::sta_to_db_pin $pin} load] || ![string match *dbITerm $load]} {
        puts "hold: $name left, not a cell pin"
        continue
      }
      set setup_slack [get_property $pin slack_max]
      if {$setup_slack < 2.0} {
        puts "hold: $name left, setup slack $setup_slack ns"
        continue
      }
      set load_inst [$load getInst]
      set net [$load getNet]
      set cell [odb::dbInst_create $block $master hold_route_$delayed]
      set delayed_net [odb::dbNet_create $block hold_route_net_$delayed]
      $load disconnect
      $load connect $delayed_net
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $delayed_net
      $cell setLocation [[$load_inst getBBox] xMin] [[$load_inst getBBox] yMin]
      $cell setPlacementStatus PLACED
      incr delayed
    }
    puts "hold: $delayed delay cells"
  }

  legalize
  global_route -end_incremental -allow_congestion \
    -congestion_iterations $::env(GRT_ITERATIONS) \
    -congestion_report_file $::env(REPORTS)/${stage}_congestion_repaired.rpt
}

# ============================================================================
# Antennas
# ============================================================================
# Jumpers and diodes (antenna.tcl). A trial pass may set GRT_ANTENNA to 0.
if {![info exists ::env(GRT_ANTENNA)] || $::env(GRT_ANTENNA)} {
  source $::env(FLOW_DIR)/scripts/antenna.tcl
  repair_antennas_held 5
}
check_placement -verbose

estimate_parasitics -global_routing
report_stage $stage

write_db $::env(STAGE_OUT)
