# ============================================================================
# routed.tcl : session and repairs of the stages after the global route
# ============================================================================
# Sourced first by the stages that start from the global route
# (route_antenna.tcl, route_repair.tcl).

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/report.tcl
source $::env(FLOW_DIR)/scripts/dont_use.tcl

# A stage that starts from the global route: the SDC with the tree built,
# the route's layers and adjustments, and its parasitics. The SDC is read at
# the global level, as a stage script reads it.
proc open_routed {} {
  set ::clock_tree_built 1
  uplevel #0 [list read_sdc $::env(SDC_FILE)]
  if {![grt::have_routes]} {
    error "the input database has no global route"
  }
  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_LAYER_MIN)-$::env(MAX_ROUTING_LAYER)
  foreach layer {met1 met2 met3 met4} adjustment $::env(GRT_LAYER_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  estimate_parasitics -global_routing
}

# repair_on_routes runs the repairs that it is given (design: slew and
# capacitance; setup; hold) on the global route's parasitics, in
# incremental routing. The incremental route does not keep the first
# route's settings: without -allow_congestion it stops with GRT-0232 on a
# route that overflows, and without a count it runs 50 congestion
# iterations.
proc repair_on_routes {repairs} {
  set block [ord::get_db_block]
  global_route -start_incremental -allow_congestion

  if {"design" in $repairs} {
    # The diodes count as loads of the flow's fanout limit (tsu_flow.sdc),
    # which sign-off does not set, and repair_design split 99 nets for it
    # into buffers of 24 loads each: two clkdlybuf4s15_1 of 1.1 to 1.3 ns
    # lay on the worst path of r32's fifth pass, and two buf_1 of 1.0 to
    # 1.2 ns on that of its sixth. The limit is lifted while it runs, and
    # the delay cells are kept from it.
    set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
    set_max_fanout 10000 [current_design]
    repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
    set_max_fanout 24 [current_design]
  }
  if {"setup" in $repairs} {
    repair_timing -setup \
      -setup_margin $::env(SETUP_SLACK_MARGIN) \
      -repair_tns $::env(GRT_SETUP_TNS_PERCENT) \
      -max_passes $::env(GRT_SETUP_PASSES)
  }
  # Each endpoint that misses the hold margin on the routed wires gets one
  # delay cell, where its setup slack can carry it. The cells are made in
  # the database, because insert_buffer stopped in its own legalization here
  # (SIGFPE in pointOffMacro), and are legalized below.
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
      set index [incr ::hold_route_cells]
      set cell [odb::dbInst_create $block $master hold_route_$index]
      set delayed_net [odb::dbNet_create $block hold_route_net_$index]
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
    -congestion_iterations $::env(GRT_ITERATIONS)
}
