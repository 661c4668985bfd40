===================================================
r19 Nets across the ring rows, and outline trials
===================================================

1 Cause
=======

Every route so far overflowed mostly on met2 (r18: 204,533 after the
tree, met2 at 112%). The ring memories stand in two columns of four rows,
and their obstructions cover met1 to met4, so a wire from one side of a
ring row to the other must pass the free width beside the rings: the west
strip, the column channel and the east strip. ``make -f flow/flow.mk cuts``
(``flow/scripts/cut_count.tcl``, commit 64d3600) draws a line through the
middle of each macro row and counts the signal nets whose pins lie on both
sides, against the vertical tracks that the global route offers along the
free width (met2 and met4 after ``GRT_LAYER_ADJUST``, before the grid's
straps).

The table gives r18's databases at 48% (core 1,859.78 x 2,790.72 um).
Each ring row leaves 493.1 um free and 1,179 tracks. The header row
crosses the central band and leaves 899.8 um and 2,152 tracks.

========================  =======  =======  ===========  =======  =======
r18 database              Row 7/6  Row 5/4  Header row   Row 3/2  Row 1/0
========================  =======  =======  ===========  =======  =======
global placement          1,053    1,336    1,881        1,543    1,064
legal placement           1,087    1,401    2,019        1,571    1,111
after the tree            1,134    1,461    2,151        1,626    1,136
========================  =======  =======  ===========  =======  =======

The two inner ring rows carry 19 to 38% more crossing nets than they have
tracks, before any local wire of the cells in the west strip is counted.
The header row is full as well. A one-off trace (not part of the committed
script) followed the nets that cross the band's north and south edges on
the tree database back through buffers to their drivers. Over half start
at unnamed logic (1,055 of 1,793 and 962 of 1,667), and the rest at the
timebase, the register file, the merge, the coincidence unit, the rings'
read data and the clock control. The logic of the central band does not
fit there and spreads into the strips beside the rings, so that a unit's
own nets cross the rows. No placement on this outline can route.

2 Trials
========

The netlist of r18 (97,906 cells) was placed again in three trial
folders, with the flow of 085fe2f, 4 threads (3 for the last) and one
setting changed on the command line: ``CORE_UTIL_TARGET`` 0.44 or 0.38, or
``CORE_ASPECT`` 1.3. The floorplan script sized each outline and placed the
macros as the plan has them. A global route straight after global
placement (early) and one of the legal placement before the tree (as
``make grt``) were run, and the same lines were counted. The 48% row is
r18's placement, routed in a folder of its own with the flow of bd8dd88.

=================  ======================  ==========  =========  ==========  ==========
Outline            Core (um)               Die (mm2)   Tracks     Nets, row   Overflow
                                                       per row    3/2 legal   early, legal
=================  ======================  ==========  =========  ==========  ==========
48%, 1.5:1 (r18)   1,859.78 x 2,790.72     5.284       1,179      1,571       155,079, 163,265
44%, 1.5:1         1,893.36 x 2,842.40     5.477       1,260      1,444       --, 108,478
38%, 1.5:1         1,955.92 x 2,934.88     5.839       1,409      1,197       45,114, 42,637
48%, 1.3:1         1,997.78 x 2,597.60     5.282       1,509      1,476 (g)   148,711, --
=================  ======================  ==========  =========  ==========  ==========

The early route of the 44% trial stopped with ``[ERROR GRT-0229]
Vertical edge usage exceeds the maximum allowed`` on a gcell over ring 0,
before the clock nets had trees. The legal placement of that trial routed.
The 1.3:1 outline was taken only to global placement, and its count (g) is
that of the global placement. Its band between the ring rows shrank from
805 to 612 um, so the horizontal layers overflowed where the vertical ones
gained (met1 37,728 and met3 24,838, against 27,826 and 12,828 at 1.5:1).

A lower utilization widens the core only slowly, because the macros fix
most of its width: 38% adds 96 um (11.9% more tracks per row) and 10.5%
of die area. It also leaves more rows to the logic of the band, so fewer
nets cross the ring rows. At 38% the legal placement met the period
(WNS +0.068 ns, against -0.079 ns at 48% and -0.186 ns at 44%), and its
route still overflowed by 42,637, on met2 near the west strip. The
picture shows the congestion of that route (north up, red for full
gcells, written by ``global_route.tcl`` and reduced to 400 pixels).

.. image:: r19_congestion_u38.png

The 38% trial was also taken on through scan stitching, the tree, the
shift-mode hold repair and the global route after the tree (7 threads).
After the tree its WNS was -0.411 ns (r18 at 48%: -1.799 ns), and shift
hold was met (+0.050 ns). The route after the tree overflowed by 57,711,
against 204,533 for r18 at 48%, with met2 at 85.0%.

::

    met1            461249        314210           68.12%             8 /  1 / 8221
    met2            524278        445581           84.99%             1 /  7 / 31800
    met3            556599        316020           56.78%             5 /  1 / 4978
    met4            353127        237298           67.20%             1 /  4 / 12712
    Total          1895253       1313109           69.28%            15 / 13 / 57711

3 Outcome
=========

The outline at the specification's starting utilization of 48% with the
plan's macro arrangement cannot be routed with this netlist, whatever the
placement: the inner ring rows have fewer tracks than crossing nets. A
narrower aspect gains vertical tracks but loses the band's horizontal
ones. 38% comes closest of the trials but is not clean either, and none
of the trials changes a target. The utilization, the macro arrangement
and the cell count (pending rows route_overflow and cells_planned) remain
a decision of the plan, and the flow keeps 48%.

Not run: detailed routing and sign-off of any trial, and a trial with a
different macro arrangement.
