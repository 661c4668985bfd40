# ============================================================================
# usage_table.tcl : global-route usage by area of a routed database
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set name $::env(USAGE_NAME)
if {![grt::have_routes]} {
  error "$::env(STAGE_IN) has no global route"
}

areas_write $block $::env(MACRO_HALO) $::env(REPORTS)/${name}_areas.txt
congestion_dump $name {met1 met2 met3 met4}
exec python3 $::env(FLOW_DIR)/scripts/region_usage.py $::env(REPORTS)/${name}_areas.txt \
  $::env(REPORTS) $name --out $::env(REPORTS)/${name}_usage.txt >@ stdout
exec python3 $::env(FLOW_DIR)/scripts/usage_map.py $::env(REPORTS)/${name}_gcells.csv \
  $::env(REPORTS)/${name}_usage.png
