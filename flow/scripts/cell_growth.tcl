# ============================================================================
# cell_growth.tcl : standard-cell area by origin of the instance
# ============================================================================
# make -f flow/flow.mk run SCRIPT=flow/scripts/cell_growth.tcl STAGE_IN=...
# Origin is read from the name that each step gives its new cells.

source $::env(FLOW_DIR)/scripts/load.tcl

proc origin {name master} {
  if {[string match *__tap* $master] || [string match *__fill* $master] || [string match *__decap* $master]} {
    return "taps and fill"
  }
  foreach {pattern label} {
    clkbuf_* "clock tree"     clkload* "clock tree"   delaybuf_* "clock tree"
    scan_clk_feed* "clock tree"
    hold* "hold buffers"      fanout_* "fanout trees"  sram_buffer* "SRAM output buffers"
    input* "port buffers"     output* "port buffers"
    rebuffer* "timing repair" split* "timing repair"   place* "placement repair"
    wire* "electrical repair" max_length* "electrical repair"
  } {
    if {[string match $pattern $name]} {
      return $label
    }
  }
  return "synthesized"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set label [origin [$inst getName] [$master getName]]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {![info exists count($label)]} {
    set count($label) 0
    set total($label) 0.0
  }
  incr count($label)
  set total($label) [expr {$total($label) + $area}]
}

set cells 0
set sum 0.0
puts [format "%-22s %8s %12s" origin cells area_um2]
foreach label [lsort [array names count]] {
  puts [format "%-22s %8d %12.0f" $label $count($label) $total($label)]
  if {$label ne "taps and fill"} {
    incr cells $count($label)
    set sum [expr {$sum + $total($label)}]
  }
}
puts [format "%-22s %8d %12.0f" "all but taps and fill" $cells $sum]
