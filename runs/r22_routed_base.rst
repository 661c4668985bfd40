=============================================
r22 Routed base with the shift-hold stage
=============================================

1 Run
=====

r22 takes the base revision through the global and detailed route, the
GDS and the whole sign-off with the flow of 874a7de. It is the first pass
to GDS with the shift-mode hold stage ``4_2_shift``, the scan input
buffers and the two-buffer ``scan_clk`` feed. The settings are those of
r18: no repair on the routed wires, no antenna repair and one
detailed-route iteration on 14 threads.

A first start at 2082ed3 placed the north pins over the whole north edge,
as the region plan of r20 has them. Without the regions this changed the
timing-driven placement, and setup repair stopped at -3.323 ns on
``u_coinc.local_pending`` against -0.922 ns with the pins of r18. The run
was stopped in that stage, and 874a7de spreads the north pins only when
``PLACE_REGIONS`` is on.

With that change the flow places the pins exactly as r20 does (every pin
location compared), and its global placement repeats r20's (the same 1,512
timing-driven iterations, HPWL, repair counts and slack, run in a separate
folder). The stage scripts after global placement differ from those of
5138016 only in the procedure that wraps the same legalization commands.
r22 therefore starts from r20's shift-hold database, with the stage stamps
of 874a7de written for it, and runs every stage from the global route on.
A pass from a clean checkout would repeat it, but was not run.

2 Route
=======

The global route after the tree overflows by 205,550 against 204,533 in
r18, and met2 carries the largest share.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            368633        310121           84.13%            10 /  2 / 35042
    met2            430665        484082          112.40%             2 / 20 / 109682
    met3            457836        308572           67.40%            10 /  2 / 16413
    met4            289492        261782           90.43%             1 /  9 / 44413
    Total          1546626       1364557           88.23%            23 / 33 / 205550

The detailed router's first iteration took 33 min on 14 threads (1 h 30 min
on 12 threads in r17) and left 839,191 violations, against 843,039 in r18.

3 Sign-off
==========

``signoff run signoff/tsu.toml --record`` ended in SIGNOFF OPEN: 22 checks
pass, and everything that fails is on the pending list. r18 ended in
SIGNOFF FAIL with 20 checks passing. The table compares the two.

=================================  ==========================  ==========================
Figure                             r18                         r22
=================================  ==========================  ==========================
setup, func, ss                    -5.800 ns, 1,208 endpoints  -6.206 ns, 1,217 endpoints
hold, func, ss / ff                -0.147 / -0.100 ns          -0.140 / -0.089 ns
hold, shift, ss                    -3.728 ns, 127 endpoints    -0.140 ns, 7 endpoints
output hold on ``ahb_hrdata``      -2.348 ns (shift)           met
``scan_clk`` port load             1,038 fF                    within limit
port skew, core_clk, ss            1.215 ns                    1.224 ns
port skew, scan_clk, ss            3.944 ns                    3.907 ns
clock pin slew, tt                 754 ps                      788 ps
slew faults, ss                    4,389 pins                  4,352 pins
antenna                            1,836 nets                  1,847 nets
routing shorts                     134,322                     134,590
DRC markers (KLayout deck)         197,127 in 24 rules         197,482 in 23 rules
LVS shorts                         3,134                       3,266
static IR drop, VDD                0.34%                       0.34%
cell area                          1,289,283 um2               1,261,151 um2
=================================  ==========================  ==========================

The shift-mode hold stage removed the shift hold misses of r18 and the
output hold miss on the AHB read data. The scan feed removed the port load
on ``scan_clk``. The worst setup path still runs from the merge output
register into the coincidence unit's ``local_pending`` over a detoured
route. The flow's own report on the extracted layout gives -5.397 ns,
TNS -925.9 ns and hold -0.188 ns. The fabric path from the AHB address
into the read data is at -0.220 ns (-1.711 ns in r17).

``scripts/reset_sim.sh`` passed on the final netlist, and
``scripts/scan_shift.sh`` flushed all eight chains of it (2,186 and 2,187
flops, 0 wrong).

4 Merge loop
============

``make -f flow/flow.mk merge_loop`` reports the worst setup slack from
each group of the select loop's registers.

==============  ============================  =================================
Launch          after the tree, placement     routed, extracted
==============  ============================  =================================
pair results    +0.378 ns                     -1.338 ns
head flags      -0.207 ns                     -1.897 ns
==============  ============================  =================================

The routed figures rest on a route with shorts and detours, but they show
that the base holds none of the 1.6 ns that finding R8 asks for.

5 Second stepping on the routed base
====================================

``make eco`` applied the second stepping to r22's routed database. Its
patch now holds the last tie winner as a seven-bit thermometer code
(``u_merge.tie_ge``), so each pair's turn is one gate on register outputs.
The stage sizes the new cells with ``repair_timing`` while every base
cell is ``dont_touch``. On r20's placed database this took the select path
from the tie winner from -1.925 to -1.260 ns, against -2.49 ns for the
three-bit pointer of r21.

=================================  ==============================================
Check                              Result
=================================  ==============================================
cells (``eco_count.py``)           146 added (7 flops), 0 removed, resized or
                                   moved, limit 300
``eco_patch.py`` self-check        0 of 24,652 endpoints differ on 7 fresh seeds
signoff ``equiv``, ``rtl``,        pass
``bench`` (six rotation cases)
signoff ``frozen``                 9 of 9 after the filler exception was dropped
                                   (it matched no change)
scan shift of the ECO netlist      all eight chains flush, chain 6 has 2,193 flops
detailed route                     one iteration, 14 min 25 s on 7 threads,
                                   634,442 violations
antenna                            5 of 202 touched nets over the ratio, no
                                   repair (see below)
merge loop, routed, extracted      -2.684 ns pair results, -3.554 ns head flags,
                                   -2.792 ns tie winner
=================================  ==============================================

The whole sign-off of the ECO (``signoff run signoff/tsu_eco.toml``) ended
in SIGNOFF FAIL with 22 checks passing. It failed on the base's open
classes (routing, antenna, drc, lvs, slack, clocks and electrical), on
``frozen`` and on ``record``. The frozen failure was the filler exception,
which matched no change and has been removed. The record failure is the
missing row for the second stepping in ``runs/signoff.csv``. The ECO's
open classes and the record are now listed under ``tsu_eco`` in
``signoff/pending``, with the figures of this run.

The router rework covers the whole database, not only the touched nets.
Its one iteration starts from the base's violations and leaves 634,442 of
them, so the ECO's routed figures move with the base's unfinished route.

Its first routed run repaired antennas on every net of the base and
inserted 11,805 diodes in three rounds before it was stopped, far over the
limit of 300 cells. The stage now repairs antennas only when the base
itself has none, and otherwise only checks the touched nets.

6 Release runs
==============

``signoff run signoff/tsu.toml --release`` on the base ended in SIGNOFF
FAIL with 23 checks passing (``record`` passes once ``runs/signoff.csv``
holds r22's figures), and with the seven open classes failing, because a
release bar admits no open item. The same run on the second stepping ended
in SIGNOFF FAIL with 23 checks passing. ``frozen`` passes there, and
``record`` fails with the seven classes, because no whole run of the
second stepping has written its figures to ``runs/signoff.csv``.

7 Not run
=========

Antenna repair, repair on the routed wires and further router iterations
were not run. They are of no use until the global route fits.
