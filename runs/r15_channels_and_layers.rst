=====================================================
r15 Open channels, routing layers and placement modes
=====================================================

1 Runs
======

The netlist of the RTL of 6a3556e (98,417 cells, 853,491 um2, the same
netlist as r14) was placed on the outline of 48% utilization (core
1,861.16 x 2,793.44 um) with variations of the floorplan and placement
settings. tC ran the stages of commit de19cee, tA and tB those of 9943f7b,
and tZ, tY and tD those of e048951. The three differ only in the placement
options that each added, which are off unless set. Each trial ran in a
build folder of its own,
through detailed placement and a global route of the placed design
(``make place grt``: ten overflow iterations, before scan stitching and the
clock tree). Timing is at the slow corner with ideal clocks in the flow's
constraints.

=====  ==========================================================  =======
Trial  Settings against the ``config.mk`` of those commits         Threads
=====  ==========================================================  =======
tZ     none (soft blockages over the row channels and strips)      4
tA     ``CHANNEL_BLOCKAGE`` 0, ``MOUTH_LENGTH`` 40                  5
tB     as tA, ``ROW_CHANNEL`` and ``COLUMN_CHANNEL`` 60             5
tC     as tA, ``GPL_ROUTABILITY_DRIVEN`` 1                          5
tD     as tC, ``GPL_TIMING_DRIVEN`` 1 at 30% overflow               7
tY     as tZ, ``GPL_ROUTABILITY_DRIVEN`` 1                          4
=====  ==========================================================  =======

With ``CHANNEL_BLOCKAGE`` 0 only the mouths of the row channels (40 um
west of the rings and the crossing of the column channel) and the column
channels between ring pairs stay blocked, as the plan has it. tZ is the
control: it repeats the placement of r14 and gave the same WNS after the
second electrical repair (-8.173 ns).

2 Placement and timing
======================

The density is the global placer's (cell area with its padding of one
site each side, over the free area). The WNS and TNS are after
``repair_design``, after ``repair_timing``, and after legalization and the
second electrical repair of ``detail_place.tcl``. In tD the timing-driven
pass ran ``repair_design`` inside the placer (11,807 buffers), so the
resize stage added only 2,248. tY was stopped during its setup repair,
when tD had shown the larger gain, and has only its first figure.

=====  =======  ===============  ===========  ===========  ===================  =================
Trial  Density  Repair buffers   WNS resize   WNS timing   WNS, TNS legal (ns)  Legal, max move
=====  =======  ===============  ===========  ===========  ===================  =================
tZ     81.9%    10,891           -12.294      -9.276       -8.173, -350.9       235 um
tA     71.3%    12,206           -11.255      -5.524       -9.252, -256.3       496 um
tB     69.8%    13,206           -16.349      -14.299      -29.257, -1,016.9    743 um
tC     71.3%    12,405           -8.771       -6.014       -5.940, -161.0       257 um
tD     73.5%    11,807 + 2,248   -3.474       -1.619       -1.567, -37.1        80 um
tY     81.9%    10,930           -6.494       --           --                   --
=====  =======  ===============  ===========  ===========  ===================  =================

Opening the channels took 0.24 mm2 from the blocked area and the placer's
density from 81.9% to 71.3%. The slack did not follow the density: tA and
tZ differ by 1 ns after legalization, and legalization moved single cells
by up to 0.5 mm. The routability-driven mode (tC against tA, tY against
tZ) gave 2.5 and 5.8 ns more slack after the electrical repair. The timing-driven pass of
tD gave the largest step: the nets of failing paths pull their cells
together, the largest move in legalization fell to 80 um, and the slack
after legalization rose to -1.567 ns.

In tC the worst paths (``make paths``) were the window compares of the
coincidence unit: 38 to 50 cell levels from the link register or the merge
output to the local pending and accepted bits and to HDR_LOST's pending
bit in the register file. On the worst one (-5.940 ns) 18 repeaters on two
long wires took 4.2 ns of its 17.2 ns: the coincidence unit lay in the east
of the central band, the register file and the merge queues in the west
strip. In tD the same paths carry 0.1 to 0.3 ns of wire.

============================  ===============  ===============
Group                         tC: worst ns     tD: worst ns
============================  ===============  ===============
coincidence to register file  -5.940 (50 lv)   -1.470 (46 lv)
coincidence to coincidence    -4.479 (47 lv)   -0.934 (43 lv)
merge to coincidence          -3.360 (38 lv)   -1.014 (35 lv)
merge to register file        -3.134 (37 lv)   -0.934 (34 lv)
readout to ring SRAM          -1.948 (41 lv)   met
register file                 -1.134 (31 lv)   -0.418 (30 lv)
merge                         -1.021 (37 lv)   -0.139 (27 lv)
front end                     -0.698 (39 lv)   -0.786 (35 lv)
front end to readout          -0.402 (32 lv)   -1.567 (32 lv)
============================  ===============  ===============

The setup repair of the flow stopped after 3 passes on 10% of the failing
endpoints. Two more repairs (``repair_timing -repair_tns 100``, then
legalization) were run on tD's legal placement, in a scratch folder:

=================================  ========  ========  =====
Repair on tD's placement           WNS (ns)  TNS (ns)  Hold
=================================  ========  ========  =====
none (flow, 3 passes at 10%)       -1.567    -37.099   0.060
20 passes                          -0.647    -4.640    0.060
40 more passes                     -0.286    -0.353    0.060
=================================  ========  ========  =====

The area hardly moved in either (under 0.1%).

3 Global route
==============

=====  =======  =======  ======  ======  =======  ========
Trial  met1     met2     met3    met4    Total    Wire (m)
=====  =======  =======  ======  ======  =======  ========
tZ     62,848   114,385  35,006  34,134  246,373  12.06
tA     55,538   140,369  18,817  43,335  258,059  12.97
tB     113,846  209,881  40,224  52,996  416,947  14.43
tC     50,931   136,189  19,102  45,568  251,790  12.94
tD     24,070   95,567   10,478  32,010  162,125  11.98
=====  =======  =======  ======  ======  =======  ========

In tC the demand is 92% of the routing resources. Split by direction, the
horizontal layers (met1 and met3) hold 646,705 of 829,282 (78%) and the
vertical layers (met2 and met4) 778,310 of 719,780 (108%): the vertical
direction is over its capacity across the whole die, and met2 carries
120.5%. On the legal placements 57 to 59% of the half-perimeter wire runs
north to south (tZ: 4.33 m against 3.25 m east to west; tC: 5.00 against
3.45 m).
The 60 um channels of tB left the SRAM pins less room and made the route
and the timing worse.

The timing-driven placement of tD also routed best: 11.98 m of wire and
162,125 overflow, the vertical layers at 97% and met2 at 107.9%. The
pictures show tD's legal placement and the congestion of its route (north
up, red for full gcells; written by ``global_route.tcl`` and reduced to
500 pixels).

.. image:: r15_layout_tD.png

.. image:: r15_congestion_tD.png

tC also went on through scan stitching, the clock tree and a global route
without repair (``GRT_REPAIR`` and ``GRT_ANTENNA`` 0 on the command line).
After the tree its WNS was -5.500 ns and its worst hold -0.852 ns, on the
scan path from lockup latch ``scan_lockup_0_2`` into a front end; the
route overflowed by 295,589 with a WNS of -6.266 ns and hold -1.041 ns.

The same placement of tC was routed again with other layer adjustments
(the share of each layer that the global router holds back for pin access
and the detailed router).

=================================  =========  ======  ========  ========
Adjustment met1, met2, met3, met4  Resources  Demand  Overflow  met2 use
=================================  =========  ======  ========  ========
0.45, 0.35, 0.10, 0.10 (flow)      1,549,062  92.0%   251,790   120.5%
0.20, 0.20, 0.10, 0.10             1,847,155  79.7%   181,949   105.6%
none                               2,283,561  66.8%   106,222   89.5%
=================================  =========  ======  ========  ========

Even with no reserve, which leaves the detailed router no room to reach
the pins, the route overflows by 106,222, 71,899 of it on met2.

4 Outcome
=========

The ring channels were not the cause of the overflow: with them open (tA)
it rose slightly against the control (258,059 against 246,373), and no
reserve setting removes it. The signal wire of this netlist needs more
vertical tracks on met1 to met4 than the outline at 48% has. The cause
stays the one of r09: about 2.4 times the planned cells on an outline
sized for 36,000, with most of the long wire running north to south.

The timing-driven placement is the step that both timing and routing
needed. The flow now places with both modes and open row channels, and
repairs setup on every failing endpoint for up to 60 passes (commits
7df63c7 and 0ffcbaa). Run r16 repeats it from a clean checkout.

No detailed route was started: at this overflow the first iteration takes
hours (r10).
