=================
Spetses-TSU runs
=================

1 Table of runs
===============

Each run that decided something has a record in this folder. The table
gives the stage each run reached and its main figures. Timing is at the
slow corner (ss, 1.60 V, 100 C) in the ``func`` mode with 5% derates and
the specification's uncertainty. A dash means that the stage was not
reached.

=====  =======  ==================  ========  ==========  ======  =========  =========  ===============
Run    Commit   Stage reached       WNS (ns)  TNS (ns)    Hold    Overflow   DRC        Cell area (um2)
=====  =======  ==================  ========  ==========  ======  =========  =========  ===============
r01    73c4961  synthesis           --        --          --      --         --         902,282
r02    ee3c12b  global route        -9.582    -2,941      --      155,469    --         1,109,659
r03    73c4961  merge synthesis     +4.22     --          --      --         --         --
r04    bca2a6d  early global route  --        --          --      101,441    --         1,048,090
r05    2261a0b  early global route  -19.581   -11,608     +0.068  90,545     --         793,979
r06    bb4dee4  detailed placement  -2.988    -203        +0.059  --         --         814,566
r07    c11e23a  global route        -23.641   -13,166     -0.493  178,353    --         793,979
r08    4c354e0  detailed placement  -2.380    -269        +0.069  --         --         819,938
r09    c618fbc  early global route  -2.380    -269        +0.069  122,622    --         819,938
r10    45aebb8  detailed route      -4.459    -1,508      -0.850  241,842    --         819,938
r11    9d65b3c  detailed placement  -1.891    -102        +0.063  --         --         853,347
r12    99671fc  detailed placement  -3.049    -136        +0.061  --         --         855,179
r13    6a3556e  detailed placement  -2.577    -76         +0.061  --         --         855,179
r14    e89bf3c  global route        -10.657   -1,298      -0.469  328,697    --         853,491
r15    e048951  global route        -1.567    -37.1       +0.060  162,125    --         853,491
r16    0ffcbaa  global route        -0.496    -1.477      +0.060  162,338    --         853,491
r17    e46e401  GDS, sign-off       -4.394    -1,372      -3.959  194,265    460,764    1,267,523
r18    bd8dd88  GDS                 -4.924    -974.5      -0.203  204,533    843,039    1,289,283
r19    085fe2f  global route        +0.068    0.000       +0.060  42,637     --         849,376
r20    5138016  tree, shift hold    -1.799    -51.8       +0.050  163,265    --         1,261,151
r21    0083b3a  ECO, placed base    --        --          --      --         --         --
r22    874a7de  GDS, sign-off       -5.397    -925.9      -0.188  205,550    839,191    1,261,151
r23    94da1c9  GDS, sign-off       -4.965    -1,400.5    -0.022  197,209    874,863    1,259,793
r24    a398ad9  GDS, sign-off       -4.402    -1,275.0    -0.074  197,058    874,843    1,259,530
r25    8ebbe24  GDS, sign-off       -4.402    -1,275.0    -0.074  197,058    874,843    1,259,530
r26    b31814a  GDS, sign-off       -6.323    -1,164.9    -0.096  224,692    1,122,635  1,277,810
r27    8d5b72b  GDS, sign-off       -4.084    -825.0      -0.159  206,579    950,055    1,268,647
r28    8d5b72b  global route        -4.401    -876.3      -0.066  217,631    --         --
r30    3be149f  GDS, sign-off       -3.113    -761.4      -0.102  196,067    883,486    1,299,382
r31    d12a255  GDS, sign-off       -3.262    -830.1      -0.118  196,067    911,176    1,334,821
r32    574f25b  GDS, sign-off       -3.288    -730.1      -0.221  196,067    779,251    1,347,171
=====  =======  ==================  ========  ==========  ======  =========  =========  ===============

The area of r01 is the synthesized netlist, that of r02 the netlist after
scan replacement. The slack of r03 is that of the merge loop alone, before
placement. The overflow of r04 is that of a global route straight after
global placement, before timing repair. The TNS of r02 is summed over failing endpoints, after
``repair_design`` and before ``repair_timing``. Its overflow was measured
on a global route of the placed design before the clock tree and timing
repair.

The WNS of r05 is that of its default-ABC netlist after ``repair_design``
on the early placement. The areas of r05 to r07 are those of the
synthesized netlists. r06 and r08 are timed after ``repair_timing``
and legalization, with ideal clocks. r07 took the default-ABC netlist through
scan stitching and the clock tree, and its timing and overflow are those
of the global route after the tree, before any repair on the routed wires.

r09 repeats the placement of r08 on the same netlist, and its overflow is
that of an early route straight after global placement. A trial on an
outline for 40% gave 25,582 there (record r09). r10 took that placement
through the clock tree and a global route without repair, and stopped in
the first iteration of detailed routing. Its timing and overflow are those
of the global route. r13 placed the netlist of r12 (RTL of 99671fc) with the
``resize.tcl`` of 6a3556e. r14 placed the RTL of 6a3556e (WNS -9.243 ns
after legalization) and went on with the stages of e89bf3c through the
clock tree and a global route without repair. Its figures are those of
that route. The areas of r09 to r14 are those of the synthesized netlists.

r15 is a set of placement trials on the netlist of r14 (record r15). Its
row gives trial tD, the routability-driven and timing-driven placement with
open row channels (settings of e048951 with those options set): timing
after the flow's repair and legalization, and the overflow of a global
route of that placement, before scan stitching and the clock tree. Two
longer setup repairs on that placement reached -0.647 and -0.286 ns.

r16 is the committed flow of 0ffcbaa from a clean checkout through
detailed placement and a global route of the placement (record r16). Its
placement repeats trial tD of r15, with a setup repair of up to 60 passes
on every failing endpoint. Its timing is that of the legal placement.

r17 took the placement of r16 through scan stitching, the clock tree, the
global and detailed route, the GDS and the sign-off command (record r17).
Its timing is sign-off's on the extracted layout at ss: the WNS and TNS are
those of the func mode, the hold that of the shift mode. The overflow is
that of the global route after the tree, the DRC count the detailed
router's after its second iteration, and the area that of the cells after
the tree, taps and fillers left out.

r18 ran ``make signoff`` in a clean clone of bd8dd88, the frozen RTL,
with the flow's defaults of that commit (record r18). Its timing is that
of the flow's final report on the extracted layout at ss in the flow
constraints, the DRC count the detailed router's after its first
iteration, and the area that of the cells without taps and fillers. Its
whole sign-off run, repeated with ``--record``, ended in SIGNOFF FAIL with
20 checks passing, and wrote the first row of ``runs/signoff.csv``.

r19 is a set of outline trials on the netlist of r18 with the flow of
085fe2f (record r19). Its row gives the trial at 38% utilization: the
timing of the legal placement and the overflow of a global route of that
placement, before scan stitching and the clock tree. The area is that of
the synthesized netlist. The same record counts the nets across each ring
row with ``make -f flow/flow.mk cuts`` (64d3600).

r20 rebuilt r18's placement with the flow of 5138016 and took it through
the tree and the shift-mode hold stage (record r20). Its timing is that of
the flow's report after the tree in the flow constraints, its overflow that
of a global route of the legal placement, and its area that of the cells
after the hold stage, taps and fill left out. The same record tried unit
regions and ring arrangements with the flow of d003554, none of which
routed.

r21 applied the second stepping as an ECO to the database of r20 after the
shift-mode hold stage (record r21), and counted 152 new cells.

r22 took r20's shift-hold database through the route, the GDS and the
whole sign-off with the flow of 874a7de, after showing that this flow
repeats r20's pin placement and global placement (record r22). Its row
is read like r18's. Its sign-off ended in SIGNOFF OPEN with 22 checks
passing and wrote the second version of ``runs/signoff.csv``.

r23 ran ``make signoff RECORD=--record`` in a clean clone, from synthesis
through the sign-off of both revisions (record r23). It started at
f664379 and went on from the global route at 94da1c9, after two fixes to
that stage. Its row is read like r18's, and its area is sign-off's cell
area. Its sign-off ended in SIGNOFF OPEN with 21 checks passing and wrote
the third version of ``runs/signoff.csv``, the first with rows for the
second stepping.

r24 ran ``make signoff RECORD=--record`` in a clean clone of 66d5a97,
brought to a398ad9 before the tree stage (record r24). Its row is read
like r23's. Its base sign-off was stopped by the machine's memory limit
while three sign-off runs shared the machine, and was run again alone on
the same build, where it ended in SIGNOFF OPEN with 21 checks passing
and wrote the fourth version of ``runs/signoff.csv``. The same record holds a global route of
r24's placement with signals on met5 and the nets across each macro row
by unit.

r25 ran ``make signoff RECORD=--record ROUTE_CORES=14`` in a clean clone
of 8ebbe24, whose flow and RTL are those of r24, on a machine whose build
folders started empty (record r25). It is the release run of release
1.0. Its row is read like r23's and repeats r24's to the figure, and its
base sign-off wrote ``runs/signoff.csv`` unchanged. The same record holds
a trial outline at 32% and the bound on sharing the queued time.

r26 ran ``make signoff RECORD=--record ROUTE_CORES=14 JOBS=6`` in a
clean clone of b31814a, the RTL with the four crossing faults mended,
brought to 9edda2e before its sign-off began (record r26). Its row is
read like r23's. Its base sign-off ended in SIGNOFF FAIL with 20 checks
passing, on goals (a die 0.02% over its goal) and the seven open
classes, and wrote the sixth version of ``runs/signoff.csv``.

r27 took 8e0e747, whose floorplan keeps the outline fixed at RTL
freeze, in a clean clone through the tree and the global route after it
(record r26, section 5), and on through the detailed route and the GDS.
The clone was then brought to 8d5b72b, which changes no flow input, and
``make signoff RECORD=--record JOBS=4`` found every stage up to date and
ran both sign-offs (record r27). Its row is read like r23's. Its base
sign-off ended in SIGNOFF FAIL with 20 checks passing, on goals (only the
pending row of the die goal, removed after the run) and the seven open
classes, and wrote the seventh version of
``runs/signoff.csv``. Both revisions' hand-off views were written from
its layouts.

r28 was a trial in a clean clone of 8d5b72b with the placement stage
changed to build the reset and scan enable trees again after the
timing-driven placement (record r27, section 6). It ran through the
global route after the tree, and its row is read like r20's. It was worse
than r27 in every figure and was not routed; the change was not
committed.

r30 is a clone of main whose stage databases up to the global placement
are r27's; at 3be149f those stages have the same inputs, and the stamps
hash their contents. ``3_2_resize`` then built the reset and scan-enable
trees again with ``reset_tree.tcl``, and the flow ran on through the
GDS; ``make signoff RECORD=--record JOBS=4`` at 3be149f ran both
sign-offs (record r30). Its row is read like r23's. Both sign-offs ended
in SIGNOFF OPEN, with 21 and 22 checks passing as in r25, and the base's
wrote the eighth version of ``runs/signoff.csv``. Both revisions'
hand-off views were written from its layouts. r29, the second variant
of record r27, section 6, stopped at ``3_3_timing`` and has no row.

r31 is ``make signoff`` from an empty build with antenna repair in the
routing stages, brought to d12a255 before the detailed route (record
r31). Its row is read like r23's, and its stages up to the global route
repeat r30's figures. Its base ended in SIGNOFF OPEN with 22 checks
passing, and the ECO stage ran again at 34bf9ed after its diodes had
taken the second stepping over the cell count.

r32 repairs slew, capacitance and hold on the global route after the
antenna round, in sessions of their own, and runs up to three antenna
rounds after the detailed route (record r32). Its stages up to the shift
hold stage are r31's, copied with their stamps renewed; its row is read
like r23's. Six passes of its routing stages were stopped before the one
kept (record r32, section 3).
