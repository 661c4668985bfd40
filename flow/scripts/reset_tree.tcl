# ============================================================================
# reset_tree.tcl : buffer trees of the giant nets built again after placement
# ============================================================================
# The placer's own repair_design takes out the trees that fanout_tree.tcl
# builds ahead of the timing-driven placement and buffers those nets again
# as chains: in r27 the core reset reached the timebase through 11 buffers
# in series, each driving 12 to 24 loads and the next one, 10.7 ns at ss.
#
# Here every buffer below a net whose buffer cone ends in more than
# FANOUT_TREE_LIMIT loads, most of them asynchronous set or reset pins or
# scan enables, is removed; data nets keep the placer's buffers. The tree
# is built again on the placed loads, level by level, until its top level
# has at most the given number of buffers, each buffer driving at most 24
# loads (the design's fanout limit). A root buffer stands at the centre of
# the top level. Loads that are gates, such as a channel's reset gate, hang
# on the root buffer and skip the levels. A driver that is a gate (the
# channel's reset gate) moves beside its root buffer, and the placer's
# buffers on its inputs are removed. The wires from the driver to its
# root and into the moved gate are then nets of few loads, which
# repair_design buffers from their new ends. At 3_2 on r27's placement,
# building the trees without the moves and the direct gate loads put the
# channels' resets 0.79 ns late with ideal clocks, through 5 and 6 wire
# buffers ahead of the roots and the placer's buffers on the gate inputs.

proc tree_is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sky130_fd_sc_hd__buf_* $name] ||
                [string match sky130_fd_sc_hd__clkbuf_* $name]}]
}

# Buffers and leaf loads below a net, through buffers only, and how many
# of the leaves are asynchronous set or reset pins or scan enables
proc tree_cone {net} {
  set buffers {}
  set leaves 0
  set control 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_is_buffer $inst]} {
        lappend buffers [$inst getName]
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } else {
        incr leaves
        if {[[$iterm getMTerm] getName] in {RESET_B SET_B SCE}} {
          incr control
        }
      }
    }
  }
  return [list $buffers $leaves $control]
}

proc tree_is_sequential {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc rebuild_giant_trees {block limit root_limit} {
  set db [ord::get_db]
  set master [$db findMaster sky130_fd_sc_hd__buf_8]
  set root_master [$db findMaster sky130_fd_sc_hd__buf_16]
  set dbu [$block getDbUnitsPerMicron]
  set roots {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    # a root is driven by a port or by a cell that is not a buffer
    set skip 0
    set has_buffer_load 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [tree_is_buffer [$iterm getInst]]} {
        set skip 1
      }
      if {[$iterm isInputSignal] && [tree_is_buffer [$iterm getInst]]} {
        set has_buffer_load 1
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set skip 1
      }
    }
    if {$skip || !$has_buffer_load} {
      continue
    }
    lassign [tree_cone $net] buffers leaves control
    if {$leaves > $limit && 2 * $control > $leaves} {
      lappend roots [list [$net getName] $buffers $leaves]
    }
  }

  # Trees, smallest first, so that a channel's reset gate stands at its
  # own root before the core reset's tree takes it as a load
  set total 0
  foreach root [lsort -integer -index 2 $roots] {
    lassign $root name buffers leaves
    if {[llength $buffers] > 0} {
      remove_buffers {*}$buffers
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name is gone after its buffers were removed"
    }
    # loads that are gates (another tree's reset gate) skip the levels
    set gates {}
    foreach iterm [tree_loads $net] {
      if {[[$iterm getMTerm] getName] ni {RESET_B SET_B SCE}} {
        lappend gates $iterm
        $iterm disconnect
      }
    }
    set tile [expr {50 * $dbu}]
    set level 0
    set added 0
    while {1} {
      set loads [llength [tree_loads $net]]
      if {$loads <= $limit && ($level == 0 || $loads <= $root_limit)} {
        break
      }
      incr level
      incr added [split_net $block $net $master $tile 24 "tree_${level}"]
      set tile [expr {$tile * 4}]
    }
    set top $net
    set root_inst NULL
    if {$level > 0} {
      # one root buffer at the centre of the top level
      set whole [expr {100000 * $dbu}]
      incr added [split_net $block $net $root_master $whole 1000 "tree_root"]
      set root_inst [[lindex [tree_loads $net] 0] getInst]
      set top [[$root_inst findITerm X] getNet]
    }
    foreach iterm $gates {
      $iterm connect $top
    }
    # A driver that is a gate moves beside its root, and the placer's
    # buffers on its inputs go, so that repair_design buffers those nets
    # again from their new ends.
    set moved 0
    set driver [tree_driver $net]
    if {$root_inst ne "NULL" && $driver ne "NULL" && [[$driver getMaster] getType] eq "CORE"
        && ![tree_is_sequential $driver]} {
      lassign [$root_inst getLocation] x y
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      set moved 1
      foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set source [$iterm getNet]
        set feed [tree_driver $source]
        while {$feed ne "NULL" && [tree_is_buffer $feed]} {
          set source [[$feed findITerm A] getNet]
          set feed [tree_driver $source]
        }
        set upstream [lindex [tree_cone $source] 0]
        if {[llength $upstream] > 0} {
          remove_buffers {*}$upstream
          incr moved [llength $upstream]
        }
      }
    }
    puts [format "tree %-32s %6d loads, %4d buffers removed, %d levels, %4d buffers, %d gates at the root, driver %s" \
      $name $leaves [llength $buffers] $level $added [llength $gates] \
      [expr {$moved ? "moved, [expr {$moved - 1}] buffers on its inputs removed" : "stays"}]]
    incr total $added
  }
  return $total
}
