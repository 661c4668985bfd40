# ============================================================================
# crossing_margin.tcl : margin of held data at each toggle crossing
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Extracted parasitics where the database has them, else placement estimates
set spef [file rootname $::env(STAGE_IN)].spef
if {[file exists $spef]} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# Held data is taken by the receiving domain a time 'extra' after the edge
# at which its toggle first reaches the synchronizer: a receiving cycle for
# data read in the cycle after the toggle leaves it, or the fabric cycle by
# which the request address leads its toggle. The margin of a path is then
#   extra + slack against the 12.0 ns bound
#         + (capture clock arrival - first stage clock arrival)
#         + (toggle launch clock arrival - data launch clock arrival)
# with the toggle's own delay left out, so the figure is a lower bound.
# Clock arrivals are the pins' max arrivals, which are the slow corner's.
set crossings {
  request_data    {u_ahb.req_wdata*}                      u_ahb.req_tgl*     u_regs.u_req_sync.u_stage1/CLK  u_regs.*     12.0
  request_address {u_ahb.req_addr* u_ahb.req_write*}      u_ahb.req_tgl*     u_regs.u_req_sync.u_stage1/CLK  u_regs.*     20.0
  snapshot        {u_netcap.snap_sec* u_netcap.snap_cyc*} u_netcap.snap_tgl* u_timebase.u_sync.u_stage1/CLK  u_timebase.* 12.0
  read_data       {u_regs.ack_rdata*}                     u_regs.ack_tgl*    u_ahb.u_ack_sync.u_stage1/CLK   u_ahb.*      20.0
}

proc clock_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      lappend pins {*}[get_pins -quiet -of_objects $cell -filter "name == CLK"]
    }
  }
  return $pins
}

report_wns

puts [format "crossing margin, ss, %s parasitics, %s" $parasitics [file tail $::env(STAGE_IN)]]
puts [format "%-16s %6s %9s %9s %9s %9s  %s" crossing paths bound_ns skew_ns extra_ns margin_ns endpoint]
set missing 0
foreach {name data toggle first receiver extra} $crossings {
  set data_pins [clock_pins $data]
  set toggle_pins [clock_pins $toggle]
  set first_pins [get_pins -quiet $first]
  if {[llength $data_pins] == 0 || [llength $toggle_pins] == 0 || [llength $first_pins] == 0} {
    puts [format "%-16s %6s %s" $name - "no cells"]
    incr missing
    continue
  }

  # every data path's worst end, collected before any pin is queried
  set ends [find_timing_paths -from $data_pins -to [get_cells $receiver] -path_delay max -scenes slow \
              -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    puts [format "%-16s %6s %s" $name - "no path"]
    incr missing
    continue
  }
  set paths {}
  foreach path_end $ends {
    lappend paths [list [get_full_name [get_property $path_end startpoint]] \
                        [get_full_name [get_property $path_end endpoint]] \
                        [get_full_name [get_property $path_end endpoint_clock_pin]] \
                        [get_property $path_end slack]]
  }

  set first_arrival [get_property [lindex $first_pins 0] arrival_max_rise]
  set toggle_arrival {}
  foreach pin $toggle_pins {
    lappend toggle_arrival [get_property $pin arrival_max_rise]
  }
  set toggle_arrival [tcl::mathfunc::min {*}$toggle_arrival]

  set worst {}
  foreach path $paths {
    lassign $path start end capture slack
    set launch_arrival [get_property [get_pins $start] arrival_max_rise]
    set capture_arrival [get_property [get_pins $capture] arrival_max_rise]
    set skew [expr {($capture_arrival - $first_arrival) + ($toggle_arrival - $launch_arrival)}]
    set margin [expr {$extra + $slack + $skew}]
    if {$worst eq "" || $margin < [lindex $worst 3]} {
      set worst [list $end $slack $skew $margin]
    }
  }
  lassign $worst end slack skew margin
  puts [format "%-16s %6d %9.3f %9.3f %9.1f %9.3f  %s" $name [llength $paths] $slack $skew $extra $margin $end]
}

if {$missing} {
  error "crossing_margin: $missing crossings without cells or paths"
}
