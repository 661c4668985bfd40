==============================================================
r20 Floorplan revision: overflow by area, unit regions, rings
==============================================================

1 Overflow of the first pass by area and layer
==============================================

The placement of r18 was built again from a clean synthesis (97,906 cells)
with the flow of 5138016, which differs from r18's bd8dd88 in the scan
input buffers, the ``scan_clk`` feed and the bound on the lockup latches'
scan paths. Its legal placement was routed globally as the flow does
(``GRT_LAYER_ADJUST`` 0.45, 0.35, 0.10 and 0.10, ten congestion
iterations) with ``make -f flow/flow.mk congestion`` and counted by area
and layer with ``region_usage.py``. The total, 163,265, repeats record r19
exactly.

The tables read the capacity and usage of every gcell from the router's
grid in the database (``congestion_dump`` in ``areas.tcl``). The usage
there counts the tracks that macros, rails and the layer adjustment take,
so an area over a macro reads about 100% and its overflow is wire that the
router forced across the macro. The GUI heat map was tried first and gave
other figures (no overflow at all on trial L1 below, where the router
reported 271,539), so it is not used. ``region_usage.py`` was seen to fail
on a line with four fields and on a file without met2.

The table gives r18's overflow by area and layer.

==================  ======  ======  ======  ======  =======
Area                met1    met2    met3    met4    All
==================  ======  ======  ======  ======  =======
ring rows (4)       9,160   64,237  1,594   15,610  90,601
header row          10,264  12,912  1,397   10,661  35,234
central band        5,979   5,094   7,387   2,427   20,887
west strip          28      9,232   44      3,278   12,582
east strip          7       1,554   0       359     1,920
other areas         181     1,026   258     402     1,867
==================  ======  ======  ======  ======  =======

Over half of the overflow lies over the ring rows, mostly on met2, where
nets cross a row beside its two rings. The two inner rows carry 22,314 and
16,279 of it on met2. The west strip, where finding F1 of the floorplan
review expected most of the rest, holds 8%. The router's own totals give
the balance by direction: the vertical layers carry 97.7% of their
resource (met2 107.7%) and the horizontal ones 71%.

::

    met1            368127        294623           80.03%             9 /  2 / 25655
    met2            430665        463801          107.69%             1 / 14 / 94075
    met3            457836        291303           63.63%             6 /  1 / 10780
    met4            289492        239652           82.78%             1 /  8 / 32755
    Total          1546120       1289379           83.39%            17 / 25 / 163265

The picture shows the same route (north up, grey where every layer is
blocked, green below 70%, yellow to 90%, orange to 100%, red over
capacity on some layer; ``usage_map.py``).

.. image:: r20_usage_r18.png

2 Units
=======

``regions.tcl`` gives every cell of the scan netlist a unit, by its name
(17,505 cells) and then by a vote of its neighbours over nets of at most
40 pins (80,391 cells in 8 rounds). Ten cells are reached by neither and
count as glue in the band. The table gives the area by unit.

========  ==========  ======  ===========
Unit      Region      Cells   Area (um2)
========  ==========  ======  ===========
merge     band        25,165  373,942
coinc     band        14,038  177,076
regs      band        14,409  106,916
timebase  band        9,159   85,459
readout   band        2,906   27,628
clkctl    band        96      1,294
glue      band        10      68
fe0..fe7  front ends  31,423  218,763
netcap    north       260     5,847
ahb       north       362     5,685
trim      north       78      1,047
all                   97,906  1,003,725
========  ==========  ======  ===========

The band's units hold 77% of the area. The wire length follows the same
units. On r18's legal placement the half-perimeter length is 7.23 m
(``unit_wires.tcl``). The merge drives 35% of it, the coincidence unit
16%, the register file 12%, the readout and the timebase 8% each and the
eight front ends 19%. Nets that leave their unit carry 13% of it.

3 Regions and arrangements
==========================

The trials start from the same synthesis, with exclusive regions sized
from the table above, 4 to 6 threads and the flow's other settings. The
bar is the same for all: no overflow and every area below 90% on every
layer at global placement and on the legal placement, then every macro row
and column at most 85% of its tracks (``make -f flow/flow.mk cuts``).

The flow's second, timing-driven placement starts from the beginning. With
regions it diverged (GPL-0323) or stalled in four of five trials: P1 and
P2 (the plan's columns at target densities of 0.65 and 0.72), A2 (weighted
congestion 9.3 to 9.9 against L1's 1.65, overflow held at 0.20 for 3,200
iterations) and A3. Those runs were stopped. Every arrangement was
therefore also placed by the routability-driven pass alone
(``GPL_TIMING_DRIVEN`` 0, suffix b), which converged in all of them in 3
to 10 minutes, and routed straight after it (``make -f flow/flow.mk
gpl_grt``). P3 and A2b were legalized for that route without their fences,
because the legalizer had not finished inside them after 28 minutes.
Without the fences P3 legalized in minutes and A3b in about 25, while A2b
had still not finished after 35 minutes and was stopped.

The arrangements are these.

=====  ===================================================================
Trial  Arrangement
=====  ===================================================================
b1     the plan's columns (1.5:1), no regions
P3     the plan's columns with regions. The band's units need 772,383 um2,
       so at equal density their region reaches along the west strip from
       the south inner ring row to the north one (60.4%, the front ends'
       sections 51.7%)
L1     four rings along each of the north and south edges (core 3,041.06
       x 1,708.16 um, die 5,289,506 um2, 47.8%), five gaps of 61.5 um, the
       header memories in the band, the front ends in the strips outside
       their rings
A2     as L1, with each front end in a slice of the band along its ring
       (66 um tall), the rings turned so that port 0 faces it, and strips
       of 40 um
A3     as A2, with the header memories at the band's west end, because
       L1's worst cut is the column through the header memories
=====  ===================================================================

The table gives the route straight after global placement, the balance of
demand over resource of the router's horizontal (met1, met3) and vertical
(met2, met4) layers, the worst cut and the half-perimeter length of the
placer (``unit_wires.tcl`` for r18 and L1). The first row is r18's legal
placement for reference.

=================  ========  ======  ======  ===========  ==========
Trial              Overflow  Horiz.  Vert.   Worst cut    HPWL (m)
=================  ========  ======  ======  ===========  ==========
r18, legal         163,265   70.9%   97.7%   133.2% row   7.23
b1                 178,068   79.7%   98.3%   134.0% row   7.17
P3                 552,183   98.7%   122.8%  108.0% row   6.07
L1 (timing mode)   271,539   102.4%  75.7%   129.5% col   7.20
L1b                325,939   106.9%  86.7%   134.7% col   7.11
A2b                --        --      --      137.0% col   5.80
A3b                686,963   129.0%  108.9%  114.8% col   6.07
=================  ========  ======  ======  ===========  ==========

The regions do what the plan meant for the crossings (P3's inner rows fall
from 134% to 106 and 108%, A2b's ring rows to 20 and 48%), but they raise
the density where the units sit, and the overflow with it: P3 routes with
three times b1's overflow. Rows of rings swap the vertical shortage of the
columns for a horizontal one, and the header memories in the band become
the worst cut (1,808 to 1,914 nets over 1,397 tracks). A2b has the shortest
wire of all, 19% less than b1, but did not legalize, and its route was not
measured. A3b moves the worst cut from 137.0% to 114.8%, but its
legalization moved cells far (16.25 m of route against 6.07 m of half
perimeter before it), and it routed worst of all.

The picture shows L1's route, drawn as r18's above.

.. image:: r20_usage_l1.png

4 Cell growth
=============

``cell_growth.tcl`` sorts the standard cells of a database by the name
that each step gives its new cells. The table follows r18's rebuilt
placement through the flow of 5138016, taps and fill left out.

===========================  =========  ==========  ==========  ==========
Origin (um2)                 Netlist    Global      Legal       After the
                                        placement   placement   tree, hold
===========================  =========  ==========  ==========  ==========
synthesized cells            1,003,725  1,026,223   1,034,555   1,036,774
placer's repair buffers      --         122,675     123,779     124,084
fanout trees                 --         19,314      19,334      19,334
electrical and timing        --         876         17,079      18,214
repair, SRAM and port
buffers
clock tree                   --         --          --          48,856
hold buffers                 --         --          --          13,890
all                          1,003,725  1,169,087   1,194,746   1,261,151
===========================  =========  ==========  ==========  ==========

The largest step is the repair that timing-driven placement runs inside
the placer: 18,188 buffers and 12% of the netlist's area, most of them
repeaters for slew and capacitance on long nets, and a further 2% from
cells sized up. Trial G1 (``GPL_KEEP_RESIZE`` 0, the same flow otherwise,
with the pin placement of d003554) dropped the placer's buffers and let the
repair after placement do the work. It ended worse at the legal placement:
1,291,130 um2 (9,836 repair buffers, 128,259 um2, and 81,922 um2 more in
sized cells) and a WNS of -1.046 ns against -0.120 ns. The growth follows
the wire length, like the overflow, and the setting stays at 1.

5 Clock gates and the merge loop
================================

r18's placement was also taken through scan stitching, the tree and the
shift-mode hold stage with the flow of 5138016 (5 threads). After the
tree and its repair the WNS in the flow constraints is -1.799 ns, as in
r18, and shift hold is met. The ten clock gates sit near the root of
``core_clk`` and are reached at 1.39 to 1.64 ns at ss. Their enables come
through logic from leaf registers, and for the readout gate from the port
``ro_ready`` whose budget counts from the leaves, at about 4.5 ns. Each
gated domain's tree is five levels of clkbuf_16 (2.5 ns at ss), because its
registers spread over the band, and the register tree waits for it behind
three delay buffers at the root. The gating checks after repair:

==============================  =========================  ==========
Gate                            Worst enable path          Slack (ns)
==============================  =========================  ==========
``u_clkctl.u_ro_gate``          ``ro_ready``, five gates   -0.843
``u_clkctl.u_coinc_gate``       ``u_coinc.local_pending``  +0.538
``u_clkctl.g_fe[7].u_fe_gate``  ``u_regs.ch_en[7]``        +4.405
==============================  =========================  ==========

On the same database (placement parasitics, ss, ``func``) the merge loop
has +0.664 ns into the pair results (``less_q``, ``equal_q``), +0.378 ns
from them through the final select to ``out_ev`` and -0.207 ns from
``head_valid`` to ``out_ev``. The second stepping puts its tie pointer in
the final select and needs 1.6 ns there (finding R8), so the base does not
hold that reserve. A trial of the ECO on this database lost 2.8 ns on that
path (record r21).

6 Outcome
=========

No arrangement meets the bar, and the unit regions make the route worse.
On every outline of this size the router's demand is 83 to 120% of its
resource on met1 to met4, so moving the rings only moves the overflow
between the vertical and the horizontal layers, and fencing the units
packs them denser. Record r19 found the same at lower utilization (42,637
at 38%). The cause is the wire length of the netlist, 7.2 m of half
perimeter with the merge, the coincidence unit and the register file
driving 63% of it, against four signal layers at 48%. The region code and
the rows arrangement stay in the flow, off by default (``PLACE_REGIONS``,
``FLOORPLAN``, ``FE_SIDE``), and the flow keeps the plan's columns. The
route stays open under ``route_overflow``.

Not run or not judged: the legal placement of any region trial against the
bar, since none met it at global placement, the route of A2b, and detailed
routing of any trial. The legalizer stalled or moved cells far on both
arrangements with the front ends in the band, and the timing-driven placement with
regions diverged in four of five trials. Both are faults of this flow with
fences, not properties of the arrangements.
