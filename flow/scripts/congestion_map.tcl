# ============================================================================
# congestion_map.tcl : global route of a database, usage by layer and area
# ============================================================================
# Routes STAGE_IN globally with the flow's layers and adjustments (as the
# stages 3_1_grt, 4_grt and 5_0_grt do) and writes, under REPORTS with the
# prefix CONG_NAME, the router's capacity and usage of every gcell, the
# areas of the floorplan, the congestion report and a picture. The table
# comes from region_usage.py. Needs a GUI session for the picture.

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/areas.tcl

set name $::env(CONG_NAME)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

route_globally $name

areas_write $block $::env(MACRO_HALO) $::env(REPORTS)/${name}_areas.txt
congestion_dump $name {met1 met2 met3 met4}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 1000 $::env(REPORTS)/${name}_congestion.png
