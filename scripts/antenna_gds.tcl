# ============================================================================
# antenna_gds.tcl : Magic antenna check of a GDS layout
# ============================================================================
# Run by scripts/antenna_gds.sh, which sets ANTENNA_GDS, ANTENNA_TOP and
# ANTENNA_DIR and reads the markers written here.

if {[catch {
  set gds    $env(ANTENNA_GDS)
  set top    $env(ANTENNA_TOP)
  set folder $env(ANTENNA_DIR)

  if {[tech name] ne "sky130A"} {
    error "technology [tech name] loaded, not sky130A"
  }

  # Layout
  set start [exec date +%s]
  crashbackups stop
  drc off
  gds drccheck no
  gds read $gds
  if {[lsearch -exact [cellname list allcells] $top] < 0} {
    error "no cell $top in $gds"
  }
  load $top
  puts "antenna_gds: scale [cif scale out]"
  puts "antenna_gds: time read [expr {[exec date +%s] - $start}]"

  # Extraction
  # Connectivity and devices are all antennacheck reads, so the parasitic
  # steps are turned off.
  set start [exec date +%s]
  cd $folder
  extract do local
  extract no all
  extract all
  if {![file exists $top.ext]} {
    error "no $top.ext written"
  }
  puts "antenna_gds: time extract [expr {[exec date +%s] - $start}]"

  # Antenna check
  # The debug switch applies to the next run only, and it is what makes
  # Magic print each violation rather than just add a feedback area.
  set start [exec date +%s]
  puts stderr "antenna_gds: check start"
  antennacheck debug
  antennacheck
  puts stderr "antenna_gds: check end"
  puts "antenna_gds: time check [expr {[exec date +%s] - $start}]"
} message]} {
  puts stderr "antenna_gds: error $message"
  quit -noprompt
}

puts "antenna_gds: done"
quit -noprompt
