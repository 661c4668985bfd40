=============================================
r05 Time attached in the merge, ABC scripts
=============================================

1 Runs
======

Three netlists were placed on the floorplan of r04 (soft blockages over the
ring channels) and routed globally straight after global placement, with
ten overflow iterations. The outline follows each netlist's scan area at
48% utilization, so the core shrank with the cells.

=========================================  ========  ==========  ======  =========  =======  =======  =======  =======  =======  ========
Netlist                                    Cells     No buffers  Flops   Area um2   met1     met2     met3     met4     Total    Wire (m)
=========================================  ========  ==========  ======  =========  =======  =======  =======  =======  =======  ========
cdc6f48, delay-mapped (r04)                100,680   86,629      18,892  879,516    16,497   56,066   9,526    19,352   101,441  10.93
3997010, time in the merge, delay-mapped   93,781    79,907      17,212  818,790    22,172   62,040   8,108    26,067   118,387  10.34
2261a0b, time in the merge, default ABC    59,095    52,078      17,254  793,979    17,588   47,756   7,437    17,764   90,545   9.68
=========================================  ========  ==========  ======  =========  =======  =======  =======  =======  =======  ========

2 Changes
=========

The front ends no longer carry the time. Each front end forms its event a
fixed number of cycles after the word, so the merge's first transport
register takes the time bundle of that cycle (or of the cycle before, for
pair A) from a delay line in the timebase. The event leaves a front end
with 41 bits instead of 161, and the 240-bit time broadcast to the front
ends is gone. The bench passes with the change and fails on every run when
the two delays are swapped.

Synthesis now uses the flow's default ABC script and adder map. The
delay-mapped netlist of the first synthesis had 1.6 times the cells for 3%
more area. The area is set by the 17,254 flops, so the outline hardly
moves, but fewer cells mean fewer nets to route.

3 Cause of the remaining overflow
=================================

The global placer reported a minimum feasible density of 0.72 (cell area
with padding over free area) and raised its target from 0.55 to that
value. The soft blockages over the ring channels and strips take about
0.3 mm2 from the 2.0 mm2 of free area, and the rest is packed uniformly.

In the globally placed database of 2261a0b, 3,300 nets longer than 400 um
carry 62% of the half-perimeter wire length (5.1 m). Of the 1,435 long nets
between unnamed logic cells, 977 run mostly north-south, and many join full
adders to muxes 400 to 600 um apart in the west strip. The front-end logic
is spread along the strip, which is packed to 60-75% over its whole height.

4 Synthesis scripts and timing
==============================

The default-ABC netlist was repaired (repair_design) on its placement. Its
worst setup slack at the slow corner was -19.581 ns, against -7.782 ns for
the delay-mapped netlist of 3997010. The kit's full-adder map builds every
adder as a ripple chain of fa_1 cells. Three scripts were then compared on
the same RTL (2261a0b) by the slack of five long paths in the synthesized
netlist, before placement and buffering.

======================================  =======  ==========  ========  ========  ========  ========  ========
Script                                  Cells    No buffers  p2_sec    ACCEPTED  t2_ev     HDR_LOST  baseline
======================================  =======  ==========  ========  ========  ========  ========  ========
Default ABC, full-adder map             59,095   52,078      -13.707   -10.450   -5.181    -8.989    -4.998
ABC_AREA = 1, no adder map              81,165   68,833      -0.028    -0.411    +1.073    -0.951    +1.240
ABC_AREA = 1, no adder map, -noabc      90,913   77,950      +3.814    +2.980    +4.175    +3.293    +3.799
======================================  =======  ==========  ========  ========  ========  ========  ========

The columns are the paths into u_timebase.p2_sec, u_regs.accepted_pending,
u_merge.t2_ev, the HDR_LOST counter and a front end's baseline. The last
script, that of the first synthesis, is kept. It costs 1.5 times the cells
of the default script for 2% more area.

5 Not checked
=============

Timing repair and detailed placement of these netlists are recorded in
later runs. The channel blockages were not revisited.
