=================================================
r09 Placed density and an outline at 40 per cent
=================================================

1 Runs
======

The netlist of commit c618fbc (RTL of 4c354e0, 92,025 cells) was taken
through global placement and an early global route twice: on the outline
of the specification's 48% utilization, and in a trial folder on an
outline sized for 40%. Everything else was the settings of commit c618fbc,
with 8 threads for the first and 4 for the trial. The first run then went
on through detailed placement, where it repeated r08 exactly (WNS
-2.380 ns, TNS -268.867 ns).

2 Result
========

The table gives the outline and the early route (ten overflow iterations)
of each.

===============================  ====================  =======  =======  ======  =======  ========  ========
Outline                          Core (um)             met1     met2     met3    met4     Total     Wire (m)
===============================  ====================  =======  =======  ======  =======  ========  ========
48% (specification)              1,848.28 x 2,771.68   25,222   57,514   13,483  26,403   122,622   10.36
40% (trial)                      1,920.50 x 2,883.20   4,368    14,161   2,330   4,723    25,582    9.95
===============================  ====================  =======  =======  ======  =======  ========  ========

met2 was 90.9% used at 48% and 73.7% at 40%. The larger outline cut the
overflow to a fifth but not to zero, and the wire hardly moved.

3 Cause
=======

The rows hold 2.00 mm2, of which the soft blockages over the ring channels
and strips take 0.55 mm2. The cells can therefore use 1.45 mm2 at 48%, and
the table gives their density there (cells and well taps over rows less
blockages).

=========================================  ===========
Database                                   Density
=========================================  ===========
48%, global placement                      69.3%
48%, after repair and legalization         86.1%
40%, global placement                      54.5%
=========================================  ===========

Repair adds a quarter to the cell area (fanout trees, 12,744 buffers on
8,080 nets with slew or capacitance faults, 10,604 resized cells), so the
placed cells reach 86% of the area that they may use. The closing notes
of the sign-off tool (``signoff help closing``) give 68% as a final density
that routed clean on met1 to met4 in sky130hd, and 74% as one that did not.

The half-perimeter wire of the signal nets is 6.29 m, and the 3,887 nets
longer than 400 um carry 3.31 m of it. No single bus leads. The table
lists the largest groups, by the unit that drives the net and the units
that it reaches.

=====================================  =====  ==============
Driver and loads                       Nets   Wire (mm)
=====================================  =====  ==============
merge, to unnamed logic                533    410
front end, inside one front end        288    279
front end, to its ring                 231    253
front end, to unnamed logic            284    252
readout, to unnamed logic              324    241
merge, inside the merge                255    224
timebase, to unnamed logic             250    181
register file, to unnamed logic        227    179
ring read data                         207    161
=====================================  =====  ==============

The spread of each unit's flops shows why. The band between the ring rows
is 792 um tall, and the two header SRAMs with their halos fill 1,060 um of
its 1,474 um width, so only the coincidence unit and the readout fit there.
The merge queues, the register file and the timebase lie in the west
strip, and the front ends stretch from the sample pins to their rings.

=====================  ========  =============================  ==============================
Unit                   Flops     x, 5% to 95% (um)              y, 5% to 95% (um)
=====================  ========  =============================  ==============================
front end 0            331       69 to 1,840                    1,665 to 2,687
front end 7            331       11 to 1,846                    112 to 1,673
merge queues 0 to 7    679 each  11 to 1,667                    337 to 1,689
register file          1,206     11 to 337                      1,852 to 2,530
timebase               1,444     32 to 742                      1,191 to 2,636
coincidence            3,113     1,377 to 1,836                 1,053 to 1,738
=====================  ========  =============================  ==============================

The pictures show the congestion of the early route at 48% and at 40%
(north up, red for full gcells).

.. image:: r09_congestion.png

.. image:: r09_congestion_40.png

4 Outcome
=========

The outline at 48% cannot be routed with the present cell area. The
design has about 2.2 times the planned cells, and the channels that the
plan sized as narrow routing channels hold a quarter of the rows. The
specification's starting utilization is kept, and the overflow stays open
in signoff/pending with these figures. Narrower strips (the plan allows
60 um where pins face each other) would give the cells about 0.2 mm2 more,
and fewer cells per function would help in the same way. Neither was tried
in this run.
