# ============================================================================
# resize.tcl : fanout trees, port buffers and electrical repair
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/report.tcl
source $::env(FLOW_DIR)/scripts/dont_use.tcl
source $::env(FLOW_DIR)/scripts/fanout_tree.tcl

build_fanout_trees $block $::env(FANOUT_TREE_LIMIT)

# The placer's repair strings the giant nets as chains: build their trees
# again, with a top level of at most 16 buffers (reset_tree.tcl).
source $::env(FLOW_DIR)/scripts/reset_tree.tcl
rebuild_giant_trees $block $::env(FANOUT_TREE_LIMIT) 16
estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# ============================================================================
# SRAM output buffers
# ============================================================================
# An SRAM output may drive 27.6 fF. repair_design holds every segment of
# the net to the driver's limit, which strung a repeater every 100 um or so
# on the read data (2,815 buffers, 0.2 ns each). A strong buffer at each
# output pin takes the long wire instead.
set dbu [$block getDbUnitsPerMicron]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "no shape for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    insert_buffer -net [get_nets [$net getName]] \
      -buffer_cell sky130_fd_sc_hd__buf_8 \
      -buffer_name sram_buffer -net_name sram_data \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr sram_buffers
  }
}
puts "SRAM output buffers: $sram_buffers"

legalize
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -verbose

legalize

estimate_parasitics -placement
report_stage 3_2_resize

write_db $::env(STAGE_OUT)
