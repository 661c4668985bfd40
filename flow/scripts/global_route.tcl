# ============================================================================
# global_route.tcl : global route, congestion report and pictures
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/report.tcl
source $::env(FLOW_DIR)/scripts/fanout_tree.tcl

set stage [file rootname [file tail $::env(STAGE_OUT)]]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# An early route straight after global placement still has the scan enable
# and reset nets whole. They get the same buffer trees as in resize, and the
# buffers are legalized, because one left on an SRAM stops the router with
# GRT-0229. After resize there is nothing to build.
if {[build_fanout_trees $block $::env(FANOUT_TREE_LIMIT)]} {
  legalize
}

route_globally $stage

estimate_parasitics -global_routing
report_stage $stage

write_db $::env(STAGE_OUT)

# ============================================================================
# Pictures
# ============================================================================
if {[gui::enabled]} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area $area -width 1000 $::env(REPORTS)/${stage}_layout.png

  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -area $area -width 1000 $::env(REPORTS)/${stage}_congestion.png
  gui::dump_heatmap Routing $::env(REPORTS)/${stage}_congestion.csv
}

# Usage by area and layer, and its picture
areas_write $block $::env(MACRO_HALO) $::env(REPORTS)/${stage}_areas.txt
congestion_dump $stage {met1 met2 met3 met4}
exec python3 $::env(FLOW_DIR)/scripts/region_usage.py $::env(REPORTS)/${stage}_areas.txt \
  $::env(REPORTS) $stage --out $::env(REPORTS)/${stage}_usage.txt >@ stdout
exec python3 $::env(FLOW_DIR)/scripts/usage_map.py $::env(REPORTS)/${stage}_gcells.csv \
  $::env(REPORTS)/${stage}_usage.png
