==================================
r07 First pass past the clock tree
==================================

1 Run
=====

The first pass toward the GDS took the default-ABC netlist of commit
c11e23a (59,095 cells, RTL of 2261a0b) through the stages of that commit,
with the repair stages reading the dont-use list of commit 818dd74. The
aim was to reach every class of violation, so the bounds were loose:
``repair_timing`` one pass over 5% of the failing endpoints, no repair on
the routed wires (``GRT_REPAIR`` = 0), two detailed-route iterations and
no post-route antenna round. Before the global route, 36
``sky130_fd_sc_hd__probe_p_8`` cells that the clock-tree repair had picked
were swapped for ``buf_8`` by a one-off script, since the router cannot
reach their pins (GRT-0029). Commit 818dd74 keeps those cells out of
repair.

2 Results
=========

The table gives the figures of each stage. Timing is at the slow corner.

=====================================  ==========  ==========  ========
Stage                                  WNS (ns)    TNS (ns)    Hold
=====================================  ==========  ==========  ========
legalized placement                    -19.437     -11,503     +0.067
clock tree, before repair              -20.374     -12,433     -1.347
clock tree, after repair               -18.684     -11,016     +0.048
global route, estimated wires          -23.641     -13,166     -0.493
=====================================  ==========  ==========  ========

The scan stage stitched 17,254 flops into eight chains of 2,156 and 2,157
flops, with two lockup latches in chain 0 (fab to net and net to core
tree). The serpentine order crosses the die in every band, so chain 0
measures 102.8 mm and chain 7 71.7 mm against 29 to 40 mm for the others.

The tree builder put the ten clock gates on a tree of their own and the
11,848 ungated registers on another. The gates' clock pins are reached at
1.42 ns and the farthest register at 5.50 ns, so each gate's enable path
has 4.39 ns of setup skew against it. The 20 SRAM clock pins were hung on
the nearest leaves of their own clocks, up to 1,019 um away.

The global route after the tree overflowed by 178,353 (met1 39,394, met2
88,458, met3 20,608, met4 29,893), with met2 at 100.7% of its capacity and
11.07 m of wire. Antenna repair placed 6,955 diodes, and the incremental
global route of the 24,217 nets that they touched ran for 100 minutes
without finishing and was stopped.

3 Not reached
=============

Detailed routing, the GDS and the sign-off run were not reached in this
run. An earlier attempt with the repair on the routed wires switched on
was stopped after 40 minutes in ``repair_design``. The overflow is far beyond what detailed routing can clear, and the
timing far from closure, so the next work is the size and placement of
the logic (runs r04 to r06) and the clock-gate tree, before another pass.
