==================================================================
r32 Repair on the routed wires after the antenna round
==================================================================

1 What changed
==============

r31 added antenna repair to the routing stages. It left 26 nets over
the ratio in the base and 128 in the second stepping, and its 14,162
diodes came with twice r30's slew faults, since no electrical repair ran
on the routed wires. Of r31's 9,477 slew faults at ss, 4,365 were the
diodes' own pins and 197 SRAM pins. Its ECO round of jumpers inserted
none on the detailed route.

r32 changes (70f25a8 and 574f25b):

* The routing stages split into sessions: ``5_0_grt``
  (``route_global.tcl``) routes; ``5_1_ant`` (``route_antenna.tcl``)
  adds the hold cells and runs r31's antenna round (five iterations,
  30% margin); ``5_1_grt`` (``route_repair.tcl``) runs ``repair_design``
  with 10% margins and hold cells once more, with the flow's fanout limit
  lifted and the delay cells kept out. In the session that made the
  route, ``repair_design`` had not ended its first thousand nets after 4
  minutes; from the database it repaired 36,000 in less than 2 (section
  2).
* ``5_2_route``: up to three rounds of antenna repair and detailed
  route, while the router's check finds nets and a round changes
  something (``DROUTE_ANTENNA_ROUNDS``).
* ECO stage: one antenna round of jumpers and diodes after its detailed
  route, whose diodes stay only if they fit in the cells that the ECO
  may still change (``ECO_COUNT_LIMIT``, 300), with a detailed route.
* ``make signoff`` runs the GDS antenna measurement of each revision
  beside its sign-off, and its CI cases gain ``antenna_inner``, whose
  1,000 um wire and gate lie inside a placed cell (aef0440, c148343).

2 Trials on r31's databases
===========================

Flow constraints, slew and capacitance counts over both corners as the
flow reports them (``sta::max_slew_violation_count``).

=====================================  =====================================
Trial                                  Result
=====================================  =====================================
``repair_design``, 10% margins, on     57 s; slew 4,120 to 23, capacitance
r31's ``5_1_grt.odb`` read from the    39 to 0; WNS -3.027 to -2.736 ns;
database                               hold -0.066 to -0.113 ns; antenna
                                       nets on the global route 9 to 112
``repair_timing -setup``, all          WNS -2.736 to -2.177 ns in its first
endpoints, on that result              100 endpoints and -2.145 ns by 350,
                                       no further by 480 (4 min); stopped
global route of r31's ``4_2_shift``    slew 991, capacitance 12, WNS -2.908
                                       ns, hold -0.233 ns; 2,273 nets over
                                       the antenna ratio (met3 1,599, met2
                                       426, met4 176, met1 72)
``repair_design``, 40% and 20%, on     394 s; 6,807 slew and 15
that global route read back            capacitance faults found, 5,800
                                       cells resized, 1,510 buffers
the same on the first trial's          288 s, then 30 s for a second call
result, twice in one session           in the same session
=====================================  =====================================

3 Layout
========

r32 ran in a clone of 8307f43 that took each commit of this record as it
was made: the routing stages at 70f25a8, the final stage, the GDS and
both sign-offs (``make signoff RECORD=--record JOBS=6``) at 574f25b, with the stages up to ``4_2_shift`` copied from r31's build.
Their inputs equal r31's except ``flow/config.mk``, whose new and changed
settings (``GRT_*``, ``ANTENNA_MARGIN``, ``DROUTE_ANTENNA_ROUNDS``) only
the routing stages read, so their stamps were renewed without running
them again. Placement, tree and the shift hold stage are therefore
r31's (and r30's): legal placement WNS -0.602 ns. The global route
(``5_0_grt``) gave r31's figures: WNS -2.770 ns, TNS -570.0 ns, hold
-0.225 ns.

The routing stages took six passes before the one kept. Each was
stopped at the stage named, and its change is in 70f25a8:

====  ========================================  ===============================================
Pass  Routing stages                            Result
====  ========================================  ===============================================
1     route, ``repair_design`` (40%, 20%),      ``repair_design`` had not ended its first
      setup, hold and antennas (50%) in one     thousand nets 4 minutes after the route in the
      session                                   same session; stopped
2     the same from the routed database         setup repair 9 min for -2.555 to -2.465 ns;
                                                364 hold cells; WNS -8.128 ns; antenna round
                                                27,000 diodes in four iterations (14,884, 6,146,
                                                3,616, 2,342), the fifth stopped with DPL-0036
                                                on two ``u_coinc.remote_time`` flops
3     without setup, antennas at 30%            WNS -9.894 ns before the round; its second
                                                iteration stopped with DPL-0036
4     hold cells and antennas first, then       2,248 nets to 3 with 12,993 diodes; the
      ``repair_design`` in the same session     incremental route then stopped with EST-0104
5     antennas (``5_1_ant``), then              5,690 cells resized and 1,660 buffers, then 98
      ``repair_design`` (40%, 20%), hold and    slew faults; WNS -12.773 ns, TNS -912.5 ns,
      a second ``repair_design`` in a new       hold -0.381 ns; ``_094673_`` (nand2_1) drove
      session (``5_1_grt``)                     0.564 pF at 7.97 ns; 497 antenna nets
6     the same with 10% margins and one         WNS -3.983 ns: fanout buffers of 24 loads each
      ``repair_design``                         for the diodes (two ``clkdlybuf4s15_1`` of 1.1
                                                to 1.3 ns on the worst path; with the delay
                                                cells kept out, two ``buf_1`` of 1.0 to 1.2 ns)
7     the same with the flow's fanout limit     kept (below)
      lifted during ``repair_design``
====  ========================================  ===============================================

Global-route figures of the kept pass against r31, flow constraints:

=================================  ===================  ===================
Figure                             r32                  r31
=================================  ===================  ===================
hold cells                         333, then 115        333
antenna round                      2,248 nets to 3;     2,271 nets to 9;
                                   12,993 diodes,       12,663 diodes,
                                   1,181 jumpers        483 jumpers
``repair_design``                  598 slew and 6       --
                                   capacitance faults;
                                   465 resized, 308
                                   buffers
after the repairs                  WNS -2.514 ns, TNS   WNS -3.027 ns, TNS
                                   -480.9 ns, hold      -702.9 ns, hold
                                   -0.048 ns            -0.066 ns
slew, capacitance, fanout reports  124                  4,229
antenna nets on the global route   109                  9
=================================  ===================  ===================

The detailed route (``5_2_route``, 14 threads):

===============================  ============  ===========  =======  ==============
Step                             antenna nets  nets after   diodes   router
                                 before        the round             violations
===============================  ============  ===========  =======  ==============
first detailed route             --            --           --       779,251
round 1 and detailed route       520           0            2,169    1,533,341
round 2 and detailed route       80            0            284      2,284,394
round 3 and detailed route       16            0            54       3,032,065
after the last detailed route    2             --           --       --
===============================  ============  ===========  =======  ==============

r31's first detailed route left 911,176 violations and 283 antenna nets,
its one round 1,499 diodes and 1,620,309 violations. As in r31, the
counts after a round are taken before the detailed route that wires its
diodes. Each detailed route after a round, one iteration like the
first (``DROUTE_END_ITER`` 0), added some 750,000 router violations.
The two nets left are ``place19285/A``
on met3 (ratio 1,477.4 against 400) and ``place27762/A`` on met1 (726.2).


4 Sign-off of the base
======================

``make signoff RECORD=--record JOBS=6`` at 574f25b ran the base's
sign-off beside the ECO stage and the GDS measurement. The kernel ended
that sign-off for lack of memory (11.4 GB resident) after its timing,
electrical, clock and antenna checks, with a merge-loop, gate, crossing
and hand-off run beside it. ``scripts/reset_sim.sh`` and
``scripts/scan_shift.sh`` then passed on the final netlist (all eight
chains, 2,182 and 2,183 flops). ``signoff run signoff/tsu.toml -j 6
--record`` then ran whole on the same layout, with only the ECO stage
beside it. It ended in SIGNOFF OPEN with 22 checks passing, as r31, with routing, antenna, drc, lvs, slack, clocks and electrical open under their rows of ``signoff/pending``, and rewrote the base's rows of ``runs/signoff.csv``.

=================================  ==============  ==============  ==============
Figure                             r32             r31             r30
=================================  ==============  ==============  ==============
antenna                            2 nets          26 nets         1,992 nets
setup, func, ss                    -4.132 ns,      -4.282 ns,      -3.693 ns,
                                   1,676 endp.     1,802 endp.     1,644 endp.
fab_clk setup, ss                  -0.207 ns       -0.110 ns       +0.066 ns
hold, ss / tt / ff                 -0.116 /        met / -0.073 /  met / -0.065 /
                                   -0.139 /        -0.111 ns       -0.067 ns
                                   -0.083 ns
port skew, core_clk, ss            1.298 ns        1.286 ns        1.272 ns
port skew, scan_clk, ss            1.532 ns        1.381 ns        1.369 ns
clock pin slew, tt                 947 ps          939 ps          930 ps
slew / capacitance faults, ss      5,810 / 11      9,477 / 106     4,512 / 82
routing shorts                     232,290         144,637         123,152
DRC markers (KLayout deck)         148,869         175,787         172,380
LVS shorts                         2,121           2,736           3,182
cell area (um2)                    1,347,171       1,334,821       1,299,382
static IR drop, VDD                0.34%           0.34%           0.34%
merge loop, pairs / heads          -2.106 /        -2.683 /        -2.445 /
                                   -2.203 ns       -2.636 ns       -2.395 ns
=================================  ==============  ==============  ==============

Of the 5,810 slew faults at ss, 2,684 are diodes' own pins. The worst hold
path, ``g_ch[6].u_fe.wcnt[23]`` into ``g_ch[6].u_fe.ev[23]``, is one that
the hold cells on the global route left: its setup slack there was
1.8 ns, under the 2 ns that a delay cell needs.

``make -f flow/flow.mk crossing_margin`` on the routed database::

    crossing          paths  bound_ns   skew_ns  extra_ns margin_ns  endpoint
    request_data       1152     1.231    -1.202      12.0    12.029  u_regs.count[362]$_DFF_PN0_/D
    request_address      11     8.456    -1.490      20.0    26.966  u_regs.write_q$_DFF_P_/D
    snapshot             68     8.110    -1.218      12.0    18.892  u_timebase.s1_sec[3]$_DFFE_PN0P_/D
    read_data            32     8.052    -1.556      20.0    26.495  u_ahb.ahb_hrdata[29]$_DFFE_PN0P_/D

``make -f flow/flow.mk gate_check`` with the ss extraction of the killed
sign-off run (the same layout), ``func``: ``u_ro_gate`` -1.899 ns
(r31: -1.721 ns), ``u_coinc_gate`` -0.713 ns (r31: -2.307 ns), the
front-end gates +5.343 ns or more (r31: +4.939 ns or more).

Hand-off views of the base (``make handoff``): the 1,357 ``cell_rise``
values of the fast model average 2.62 ns (at most 4.53 ns), of the slow
model 6.98 ns (at most 12.59 ns). The layout picture is
``r32_layout.png``.


5 Second stepping
=================

The ECO stage ran twice on r32's base. In the first pass (574f25b)
its detailed route left 98 nets over the antenna ratio. Its round needed
822 diodes, against the 156 cells left of the 300 after its 144, so the
stage removed them, and ran no detailed route after that. The repair
had removed the wires of the nets that it repaired, so those nets were
left without wires: ``check_antennas`` found no net over the ratio
afterwards. That pass was stopped before its sign-off; 766c4d0 runs the
detailed route after every round, whether or not its diodes stay, and
the stage ran again (``make signoff_eco RECORD=--record JOBS=6``).

The second pass changed 144 cells, as in r31: the patch's cells, 30
of them sized up for their loads and 15 on their paths. Its detailed
route left 98 nets over the antenna ratio. The round needed 822 diodes again, none were
kept, and the detailed route after it left 49 nets over the ratio
(worst ``g_ch[7].u_fe.e1_thr[0]`` D on met2, 1,849.4 against 400) and
1,589,736 router violations.

The second stepping's sign-off and the shift simulation of its netlist
were not run on r32: the stage ended at 16:20, and the sign-off of
the base took the memory until 16:16. The rows of
``runs/signoff.csv`` for the second stepping and its rows in
``signoff/pending`` therefore keep the figures of r31's and r30's ECOs.


6 Antenna ratios on the GDS
===========================

``make signoff`` now runs ``scripts/antenna_gds.sh`` on each revision's
GDS beside its sign-off, and fails if it fails. CI runs it on five
generated layouts (``tests/cases/antenna_bad.py``). The new one,
``antenna_inner``, holds an inverter and a 1,000 um met1 wire on its
input inside a placed cell, with nothing of the net in the top cell, as
the SRAMs hold their gates and metal. The measurement refuses it
(ratio 2,910.05 against 400 at the gate inside the cell), as it refuses
``antenna_bad``.

No run ended on a whole GDS:

===============  ======  ========  =============================================
GDS              read    extract   check
===============  ======  ========  =============================================
r31, base        74 s    1,386 s   3 h 32 min without ending; stopped to free
                                   memory for r32's sign-off
r32, base        70 s    1,197 s   stopped after 16 min, when the sign-off
                                   beside it was ended for lack of memory
r32, second      --      --        not started
stepping
===============  ======  ========  =============================================

The nets that the GDS measurement of r30 found over the ratio are
therefore not shown to pass on r32's GDS. Why the check takes so long on the whole block
was not found; the layout's shorts, among them supply to signal, join
nets that would otherwise be apart, which may make each gate's search
larger, but that was not measured.


7 Against release 1.0 and r30
=============================

The figures of release 1.0 (r25) and r30 are the bar for r32: none of
them should be worse. Base unless named; sign-off at ss in func unless
named.

=====================================  ==============  ==============  ==============  ==========
Figure                                 release 1.0     r30             r32             against
                                                                                       both
=====================================  ==============  ==============  ==============  ==========
core clock setup                       -4.786 ns       -3.693 ns       -4.132 ns       worse
                                                                                       than r30
fabric clock setup                     -1.467 ns       +0.066 ns       -0.207 ns       worse
                                                                                       than r30
hold at tt                             -0.064 ns       -0.065 ns       -0.139 ns       worse
hold at ff, base                       -0.064 ns       -0.067 ns       -0.083 ns       worse
merge loop, pairs / heads              -1.657 /        -2.445 /        -2.106 /        worse than
                                       -1.959 ns       -2.395 ns       -2.203 ns       release 1.0
slew / capacitance faults              4,973 / 144     4,512 / 82      5,810 / 11      slew worse,
                                                                                       cap. better
routing shorts at sign-off             122,210         123,152         232,290         worse
port skew, core_clk / scan_clk         1.139 ns, met   1.272 /         1.298 /         worse
                                                       1.369 ns        1.532 ns
clock pin slew at tt                   699 ps          930 ps          947 ps          worse
legal-placement WNS                    -0.569 ns       -0.602 ns       -0.602 ns       worse than
                                                                                       release 1.0
antenna nets at sign-off               1,977           1,992           2               better
second stepping                        --              --              not signed      not
                                                                       off             measured
=====================================  ==============  ==============  ==============  ==========

Better than both: the antenna nets and the capacitance faults. Better
than release 1.0, worse than r30: core and fabric setup. Better than
r30, worse than release 1.0: the merge loop. Worse than both: hold at tt
and ff, the slew faults, the port skews and the clock slew. The placement, the tree and their
figures are r30's, so the port skews, the clock slew and the placement
WNS were not worked on. The slew repair on the global route left 124
reports there, against 4,229 in r31, but the detailed route's wires and
its three antenna rounds, each with a detailed route of one iteration,
brought them back to 5,810 at sign-off, 2,684 of them diodes' pins.


8 Not run
=========

* The GDS antenna measurement did not end on either revision (section
  6).
* The base keeps 2 nets over the antenna ratio after three rounds; a
  fourth round was not allowed (``DROUTE_ANTENNA_ROUNDS`` 3).
* No electrical or hold repair runs after the detailed route, so the
  faults that its wires add stand; setup repair on the global route was
  tried (section 3) and left out.
* The legal placement, the clock tree and the shift hold stage were not
  run again; they are r30's.
* The second stepping's sign-off, its shift simulation and its hand-off
  views were not run on r32 (section 5), and its stage keeps 49 nets
  over the antenna ratio: the diodes that its round needs do not fit in
  the cells that it may change.
* A fourth detailed route after the rounds, or extra iterations of the
  detailed route, to take back the shorts that the rounds added, were
  not tried.
