============================================
r10 Second pass, stopped in detailed routing
============================================

1 Run
=====

The placement of r09 (netlist of commit c618fbc, RTL of 4c354e0, the
scripts of that commit through detailed placement) was taken on with the
stages of commit 45aebb8: scan stitching, the clock trees with setup and
hold repair, and a global route without repair on the routed wires and
without the antenna round (``GRT_REPAIR=0 GRT_ANTENNA=0``). Detailed
routing was bounded to its first iteration (``DROUTE_END_ITER=1``), so that
the pass would reach the GDS. Every stage ran with 8 threads.

2 Result
========

The table gives the timing after each stage at the slow corner.

======================================  ==========  ==========  ========
Stage                                   WNS (ns)    TNS (ns)    Hold
======================================  ==========  ==========  ========
detailed placement (r09)                -2.380      -269        +0.069
clock tree, before repair               -6.358      -1,133      -0.827
clock tree, after repair                -2.649      -315        -0.023
global route, estimated wires           -4.459      -1,508      -0.850
======================================  ==========  ==========  ========

The tree builder again put the ten clock gates on a tree of their own
(``core_mclk`` for macros, 10 sinks, 2 buffers deep) and the 12,052
registers on another (7 to 8 buffers deep). A front end's gate is reached
at 1.37 ns and the register that drives its enable at 4.77 ns, so the
enable loses 3.70 ns.

The global route after the tree overflowed by 241,842, with every layer
over its derated capacity.

::

    Layer   Resource   Demand    Usage (%)   Overflow
    met1    361809     311243     86.02%      59945
    met2    419332     443787    105.83%     105409
    met3    449151     327049     72.81%      37412
    met4    282636     243393     86.12%      39076
    Total  1512928    1325472     87.61%     241842

Detailed routing of 137,966 instances and 110,899 nets started its first
iteration after 15 minutes of pin access and track assignment, and
reported 10% of that iteration done after 29 minutes 39 seconds
(``Completing 10% with 0 violations``, 5.6 GB). At that rate the first
iteration alone would take about five hours, so the run was stopped.

3 Not reached
=============

Detailed routing, the GDS and the sign-off run were not reached, so no
class of violation that needs a routed database is known yet. The cause is
the density of r09: the overflow has to come down before detailed routing
can finish in a working day.
