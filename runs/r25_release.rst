==========================================================
r25 Release run, outline at 32% and time in the queues
==========================================================

1 Run
=====

r25 is ``make signoff RECORD=--record ROUTE_CORES=14`` in a clean clone
of 8ebbe24, from synthesis through the GDS, the sign-off of both
revisions and the project's own simulations, on a machine whose build
folders started empty. It is the release run of release 1.0. The flow
and the RTL are those of r24 (a398ad9 and bd8dd88): the commits since
then change only the records and the documents. The run used 7 threads
for every stage and 14 for the detailed route, as r24 did. Synthesis to
the GDS took 1 h 39 min (placement 44 min, the tree and hold stages
13 min, the global route 9 min, the detailed route 28 min), and the
base's sign-off 56 min beside the ECO stage and its sign-off.

2 Placement, tree and route
===========================

Every stage repeats r24 to the figure, as pinned thread counts should
make it. Synthesis gave 97,906 cells (84,325 without buffers, 17,492
flops), the floorplan 47.9% utilization on a die of 1,879.78 x
2,810.72 um, and the legal placement WNS -0.569 ns and TNS -1.392 ns
with hold +0.060 ns in the flow constraints. The test clock balance
moved the network and fabric branches to 6.851 and 6.599 ns against a
target of 6.831 ns, with 4 and 3 buffers, and the shift hold stage put
211 hold buffers. The global route after the tree overflowed by
197,058, with 88 hold delay cells::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            368723        316369           85.80%            10 /  2 / 36382
    met2            430665        475678          110.45%             2 /  9 / 101056
    met3            457836        328609           71.77%             7 /  1 / 18271
    met4            289492        258640           89.34%             1 /  5 / 41349
    Total          1546716       1379296           89.18%            20 / 17 / 197058

The flow's final report on the extracted layout gives WNS -4.402 ns, TNS
-1,275.0 ns and hold -0.074 ns in the flow constraints, and the detailed
router's first iteration left 874,843 violations, all as in r24. The
layout picture (``make -f flow/flow.mk picture``) is byte for byte the
same file as r24's, and stands in the README as ``r25_layout.png``.

3 Sign-off of the base
======================

The base's sign-off with ``--record`` ended in SIGNOFF OPEN with 21
checks passing; routing, antenna, drc, lvs, slack, clocks and electrical
are open under their pending rows, and lock, frozen, rebuilt, levels,
faults and record are not applicable (no lock folder beside a clone
outside the checkout, nothing frozen in the base, and no comparison in a
run that records). It wrote 17 figures to ``runs/signoff.csv``, and the
file came out the same, byte for byte, as the one that r24 left. Every
figure of the table in record r24 repeats:

=================================  ==========================================
Figure                             r25 (the same in r24)
=================================  ==========================================
setup, func, ss                    -4.786 ns, 1,751 of 43,886 endpoints,
                                   1,975 ns in all
worst setup path                   ``u_timebase.tb_prev[82]`` into
                                   ``u_merge.t1_tb[1][202]``
hold, func, ff                     -0.064 ns, 33 scan paths
hold, shift, ss / tt / ff          -0.016 / -0.064 / -0.064 ns
port skew, core_clk, ss / tt       1.139 / 0.628 ns, 40 and 1 of 428
clock pin slew, tt                 699 ps, 145 of 17,494 pins
slew / capacitance faults, ss      4,973 / 144 pins
antenna                            1,977 nets
routing shorts                     122,210, no opens
DRC markers (KLayout deck)         184,232
LVS shorts                         2,975
static IR drop, VDD                0.34% (6.1 mV) at 268.1 mW
cell area                          1,259,530 um2
mutants                            30 of 30 and 19 of 20 caught
merge loop, pair results / heads   -1.657 / -1.959 ns
=================================  ==========================================

``scripts/reset_sim.sh`` passed on the final netlist (control outputs
known for 200 core and 200 fabric cycles after release) and
``scripts/scan_shift.sh`` flushed all eight chains (2,186 and 2,187
flops, 0 bits wrong).

4 Second stepping
=================

The ECO stage changed 146 cells (``eco_count.py``, limit 300), and the
shift simulation flushed every chain of the ECO netlist. The ECO's
sign-off in ``make signoff`` was ended by the kernel for lack of memory
after its lvs check and before its drc check: the two release runs of
section 5 had been started beside it, three sign-off runs at once, where
the machine holds two. Every check that had ended by then gave r24's
figures (setup -4.991 ns, hold -0.057 ns at ff, shift recovery -0.068 ns
on 14 endpoints, 5,090 slew faults, 2,011 antenna nets, 2,693 LVS
shorts). It was not run again with ``--record``: the ECO's release run
(section 5), alone on the machine, ran every check, and its record check
found the ECO's figures equal to the rows that r24 wrote in
``runs/signoff.csv``. The select loop on the ECO's route (``make -f
flow/flow.mk merge_loop`` on ``6_eco.odb``) reads -2.747 ns from the
pair results, -3.647 ns from the head flags and -2.890 ns from the tie
pointer, as in r24.

5 Release runs and hand-off views
=================================

``signoff run signoff/tsu.toml --release`` on r25's base, where nothing
may stay open, ended in SIGNOFF FAIL with 22 checks passing: record
passes (all 19 items; every figure equals ``runs/signoff.csv``), and
routing, antenna, drc, lvs, slack, clocks and electrical fail with the
figures of section 3. The first release run of the second stepping ran
beside it and was ended by the kernel for lack of memory, since two
sign-off runs at 7 threads each with their timing sessions exceeded the
machine's 47 GB. Run again alone, ``signoff run signoff/tsu_eco.toml
--release`` ended in SIGNOFF FAIL with 23 checks passing, record among
them (20 items), and the same seven classes failing; its DRC count is
188,819, as in r24.

``make handoff`` and ``make eco_handoff`` (the two targets of ``make``,
4 threads) wrote the views of both revisions from r25's databases: GDS,
abstract LEF, Liberty at the slow and fast corners, netlist, SPEF and
the two mode SDCs of each. Each Liberty model is written in a session
that loads only its own corner (``handoff.tcl``): over the 1,357
``cell_rise`` values of the base's models, the fast one averages
2.44 ns (at most 6.78 ns) and the slow one 6.57 ns (at most 18.49 ns).
The views were not read back into a top-level run.

6 Outline at 32% (trial t_u32)
==============================

The route overflows on every arrangement at 48% (record r20), so one
trial asked how far the outline would have to grow before the same
netlist routes. ``make -f flow/flow.mk gpl_grt CORE_UTIL_TARGET=0.32
NUM_CORES=4`` in a clean clone of 8ebbe24 built the floorplan at 31.9%
(die 2,058.72 x 3,080.00 um, 6,340,858 um2, 20% above the goal of
5,290,000 um2), placed it globally and routed that placement globally
with the flow's adjustments. It is a trial outside the specification's
48% and its die goal, to size the gap; the flow stays at 48%.

==========  ======  ======  ======  ======  =========  ========
Outline     met1    met2    met3    met4    Overflow   Wire (m)
==========  ======  ======  ======  ======  =========  ========
48%, r24    84.5%   103.2%  73.3%   79.1%   162,825    11.22
32%         44.1%   62.3%   47.4%   45.3%   6,151      9.83
==========  ======  ======  ======  ======  =========  ========

Both rows are global routes of the global placement, with usage taken
as demand over the router's resource per layer. The router's own table
by area (``3_1_grt_usage.txt``) puts 4,225 of its 6,135 over the two
header macros in the central band (met2 2,189, met4 1,020, met1 839),
708 in the band's west end beside the front ends and 650 in the south
inner ring row. At a third more area every layer has room on average,
and what remains is the band's wiring across the header macros, which
obstruct met1 to met4 in the middle of the band. The picture
(``r25_usage_u32.png``, north up, one block a gcell coloured by its
fullest layer: grey where every layer is blocked, green below 70%,
yellow to 90%, orange to 100%, red over capacity) shows it.

.. image:: r25_usage_u32.png
   :width: 300

Even a third more area leaves 6,151 of overflow, most of it across the
header macros. A larger outline and a new place for the header macros
both lie outside the specification's targets (48% and a die of at most
5,290,000 um2), and the netlist is the frozen RTL's.
7 Time in the merge queues
==========================

Record r24 named the merge queues as the RTL lever for the route: 32
slots (eight queues of four) hold each event with its 120 bits of time,
5,376 flops and a third of the flop area, and sharing the time of one
cycle among the channels would shrink the band's largest unit. This
record works out what such sharing can save before any RTL is changed,
from the specification's sections 3.1 and 3.3 and the merge RTL.

- Each channel queue takes at most one event a cycle, so its four slots
  hold events of four different cycles, and the 32 slots can hold events
  of 32 different cycles at once.
- An event waits up to 32 cycles in the queues and enters with a stamp
  up to 8 cycles old (section 3.3), so the time of any cycle in a window
  of about 40 must stay available until its last event leaves.
- The time of an older cycle cannot be rebuilt from the present time,
  because the timebase is steered and can be loaded backwards
  (section 3.3).

A store of time shared by cycle therefore needs at least one 120-bit
entry for every queued event in the worst case, the same 3,840 bits that
the slots hold now, plus its indexing. Only the transport can share
exactly: all eight ``t1_tb`` registers take the bundle of cycle n-5 or
n-6 (section 3.1), so two shared bundles could stand in for eight
(960 flops to 240), and the time half of ``t2_ev`` likewise, about 1,300
flops or 2.5% of the cell area in all. At a fixed 48% the outline shrinks
with the area, and the router's resource shrinks with it, so a cut of
this size does not change the ratio of demand to resource (89% on r24's
route). A smaller queued record or a shallower queue would cut more,
but both change the function that the specification sets (sections 3.1
and 3.3), which the RTL freeze does not allow without a decision on the
specification. No RTL was changed.
8 The README against this run
=============================

Each row of the README's table of targets, read against r25:

==============================  ===============================================
README row                      r25
==============================  ===============================================
setup at placement              -0.569 / -1.392 ns, hold +0.060 ns: the same
setup after routing             -4.786 ns, 1,751 endpoints, 1,975 ns: the same
network and fabric clocks       fab_clk -1.467 ns, net_clk +4.630 ns: the same
hold                            -0.064 ns at ff, -0.016 / -0.064 ns in shift:
                                the same
merge throughput, latency       the bench wrote 1.0 event a cycle and 10
                                cycles to ``runs/signoff.csv``: the same
size                            97,906 cells, 84,325 without buffers: the same
starting utilization            47.9%: the same
routing                         197,058 after the tree, 874,843 violations,
                                122,210 shorts, 184,232 DRC markers: the same;
                                the 32% trial is section 6
static IR drop                  0.34% (6.1 mV) at 268.1 mW: the same
merge-loop reserve              -1.657 / -1.959 ns: the same
second stepping                 146 cells, select loop -2.747 to -3.647 ns:
                                the same; SIGNOFF FAIL in the release run
                                on the base's seven classes
sign-off                        base SIGNOFF OPEN, 21 checks pass: the same
==============================  ===============================================

The figures that r25 measured name r25 in the README. The analyses that
it did not repeat (nets across the rows by unit, the met5 trial, the
ring arrangements) keep the runs that made them.

9 Not run
=========

Antenna repair, ``repair_design`` and setup repair on the routed wires,
and further detailed-route iterations were not run, because the global
route still overflows. No RTL was changed, the outline at 32% is a trial
outside the specification, and the flow stays at 48%.
