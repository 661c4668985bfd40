# ============================================================================
# cts.tcl : clock trees, SRAM clock pins and repair
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/report.tcl
source $::env(FLOW_DIR)/scripts/dont_use.tcl

# ============================================================================
# SRAM clock pins off the tree builder
# ============================================================================
# The tree builder balances macro sinks on a tree of their own, which
# clocks the SRAMs well ahead of the registers that read them. Their clock
# pins are taken off here and hung on the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    # The root is the gate or mux behind any buffers, which the tree builder
    # may remove or rename.
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [regexp {__(clk)?(dly)?buf} [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} {
      error "clock pin [$inst getName]/$pin has no driver"
    }
    lappend macro_clocks [list $iterm [[$driver getInst] getName] [[$driver getMTerm] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins held off the tree builder: [llength $macro_clocks]"

# ============================================================================
# Clock trees
# ============================================================================
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_clock_inverters

clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets \
  -apply_ndr none

# ============================================================================
# SRAM clock pins on the register tree
# ============================================================================
# Each pin joins the leaf net of its own clock that has the nearest driver.
# A leaf net is one that drives no further clock buffer.
proc clock_leaves {net} {
  set leaves {}
  set below 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {__(clk)?(dly)?buf} [$master getName]]} {
      set output [[$iterm getInst] findITerm X]
      if {$output eq "NULL"} {
        set output [[$iterm getInst] findITerm Y]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set below 1
        lappend leaves {*}[clock_leaves [$output getNet]]
      }
    }
  }
  if {!$below} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

foreach entry $macro_clocks {
  lassign $entry iterm driver_name driver_pin
  set root_name "$driver_name/$driver_pin"
  set leaves [clock_leaves [[[$block findInst $driver_name] findITerm $driver_pin] getNet]]
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set location [driver_location $leaf]
    if {$location eq ""} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock leaf for [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $root_name"
  }
  $iterm connect $best
  puts [format "%-40s %-5s on %-40s %7.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ============================================================================
# Test clock feed
# ============================================================================
# The tree builder places the root buffer of scan_clk among its sinks, over
# 2 mm from the pin on the south edge, and leaves that wire on the port
# (1,038 fF in r18). Clock buffers at the pin and halfway carry it.
proc feed_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set dbu  [$block getDbUnitsPerMicron]
set port [$block findBTerm scan_clk]
set pin  [$port getBBox]
set root [lindex [[$port getNet] getITerms] 0]
lassign [feed_location $root] root_x root_y
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
foreach fraction {0.0 0.5} {
  set net  [$port getNet]
  set x [expr {($pin_x + $fraction * ($root_x - $pin_x)) / double($dbu)}]
  set y [expr {($pin_y + $fraction * ($root_y - $pin_y)) / double($dbu)}]
  if {$fraction > 0} {
    set net [[[[lindex [$net getITerms] 0] getInst] findITerm X] getNet]
  }
  insert_buffer -net [get_nets [$net getName]] \
    -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -buffer_name scan_clk_feed -net_name scan_clk_feed \
    -location [list $x $y]
}

# ============================================================================
# Gated branches
# ============================================================================
# The tree builder balances the gated branches coarsely against the register
# tree. In r22 the readout's gated registers were clocked 1.2 ns ahead of
# the ungated ones and channel 7's 1.0 ns ahead, which broke the port skew
# of core_clk. Buffers ahead of each clock gate move its branch to the
# register tree's mean arrival, and give the gate's enable that much more
# time.
source $::env(FLOW_DIR)/scripts/clock_balance.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set core_mux [get_pins {u_clkctl.g_domain\[0\].u_clk_mux.u_mux/A0}]
set target [mean_arrival [clock_sinks $core_mux {__(clk)?(dly)?buf|__clkinv}]]
foreach gate [get_cells *u_icg] {
  delay_branch [get_pins -of_objects $gate -filter "lib_pin_name==CLK"] $target sky130_fd_sc_hd__clkbuf_2
}

legalize

# ============================================================================
# Timing repair on the built tree
# ============================================================================
# The constraints are read again so that the port budgets count from the
# mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage 4_1_cts_before_repair

repair_timing -setup \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(REPAIR_TNS_PERCENT) \
  -max_passes $::env(REPAIR_TIMING_PASSES)
repair_timing -hold \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent 20

legalize
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage 4_1_cts

write_db $::env(STAGE_OUT)
