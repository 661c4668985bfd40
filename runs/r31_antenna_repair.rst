==================================================================
r31 Antenna repair on the routed wires
==================================================================

1 What changed
==============

Up to r30 no routing stage ran antenna repair, because the reroute after
thousands of diodes had not ended in r07. r30's base left 1,992 nets
over the antenna ratio at sign-off and its ECO 2,018. A measurement on
r30's GDS, which also counts the metal and gates inside the SRAMs, found
met1 ratios of up to 2,858 against the limit of 400, on nets such as
``net20152`` (``place20146/A``) and ``net16351`` (``place16350/A``).

The SRAM LEF copies already gave every macro input a gate area of
0.06 um2 (``make_views.py``), and every input of the standard cells has
one in the kit's LEF, so check_antennas sees every gate that the layout
joins. The repair itself was missing. 1854e43 adds ``antenna.tcl``,
which locks every placed cell, runs ``repair_antennas`` with jumpers and
diodes, a 30% ratio margin and congestion allowed (the route overflows),
and reports the nets before and after:

* ``5_1_grt``: five iterations after the hold cells.
* ``5_2_route``: where check_antennas still finds nets after the
  detailed route, three iterations and a second detailed route.
* ECO stage: up to two such rounds after its detailed route, whatever
  the base's own count.

In the first pass of r31 the detailed route's round ran without the
``conb_1`` padding that the placement stages set. A diode landed
against the tie cell ``g_hdr[1].u_hdr.u_sram_104``, and the ECO
stage's placement check stopped on it (DPL-0011). d12a255 sets the
padding before the round, and ``5_2_route`` and everything after it
ran again.

098db00 adds ``scripts/antenna_gds.sh``, which measures antenna ratios
on a GDS with Magic and the kit's rules, so that the metal and gates
inside the SRAMs count (section 5).

2 Layout
========

r31 is ``make signoff RECORD=--record JOBS=4`` from a clean clone of
1854e43 on an empty build. The clone was brought to d12a255 and the same
command run again from ``5_2_route``; the commits between change no
input of the stages before it. The ECO stage of that run stopped at the
cell count (section 4), and ``make signoff_eco RECORD=--record JOBS=8``
ran it again at 34bf9ed on the same base. The
stages up to ``4_2_shift`` have the same inputs as r30's and gave the
same figures: legal placement WNS -0.602 ns, overflow 196,067 after the
tree and 333 hold cells on the global route.

The repair's own log lines:

===============================  ============  ===========  =======  =======
Round                            nets before   nets after   diodes   jumpers
===============================  ============  ===========  =======  =======
``5_1_grt``, 5 iterations        2,271         9            12,663   483
``5_2_route``, 3 iterations      283           0            1,499    37
after the second detailed route  26            --           --       --
===============================  ============  ===========  =======  =======

After the global route the counts are taken on the global route. In
the detailed route's round the repaired nets have no wires until the
second detailed route, so its count of 0 leaves them out. The second
detailed route left 26 nets over the ratio, and 1,620,309 router
violations against 911,176 after the first.

Flow figures against r30 (flow constraints):

=================================  ===================  ===================
Figure                             r31                  r30
=================================  ===================  ===================
WNS on the global route            -3.027 ns            -2.771 ns
detailed route, first iteration    911,176              883,486
final report WNS, TNS, hold        -3.262 ns, -830.1    -3.113 ns, -761.4
                                   ns, -0.118 ns        ns, -0.102 ns
design area (um2)                  4,026,954            3,991,514
=================================  ===================  ===================

The layout picture is ``r31_layout.png``.

3 Sign-off of the base
======================

The base's sign-off ended in SIGNOFF OPEN with 22 checks passing (the
lock check ran, which r30's clone could not). The seven classes routing,
antenna, drc, lvs, slack, clocks and electrical are open under their
rows of ``signoff/pending``. The record rewrote ``runs/signoff.csv``.
``scripts/reset_sim.sh`` passed on the final netlist.

=================================  ===================  ===================
Figure                             r31                  r30
=================================  ===================  ===================
antenna                            26 nets              1,992 nets
setup, func, ss                    -4.282 ns, 1,802     -3.693 ns, 1,644
                                   endpoints            endpoints
fab_clk setup, ss                  -0.110 ns            +0.066 ns
hold, ss / tt / ff                 met / -0.073 /       met / -0.065 /
                                   -0.111 ns            -0.067 ns
port skew, core_clk, ss            1.286 ns (112 of     1.272 ns (42 of
                                   428)                 428)
port skew, scan_clk, ss            1.381 ns             1.369 ns
clock pin slew, tt                 939 ps (191 pins)    930 ps (138 pins)
slew / capacitance faults, ss      9,477 / 106 pins     4,512 / 82 pins
routing shorts                     144,637              123,152
DRC markers (KLayout deck)         175,787              172,380
LVS shorts                         2,736                3,182
static IR drop, VDD                0.34% at 271.5 mW    0.34% at 270.6 mW
cell area (um2)                    1,334,821            1,299,382
merge loop, pairs / heads          -2.683 / -2.636 ns   -2.445 / -2.395 ns
=================================  ===================  ===================

The antenna nets fell from 1,992 to 26, and the LVS shorts by 446.
Everything else that moved is worse. The diodes load their nets and no
electrical repair runs on the routed wires, so slew faults doubled, with
``ANTENNA_5914/DIODE`` among the worst (2.683 ns at ss). The second
detailed route left 17% more shorts. Setup lost 0.589 ns on the same
path, from ``u_coinc.link_time`` into ``u_regs.hdr_lost_pending``, and
the AHB read path (fab_clk) now misses by 0.110 ns at ss, from
``ahb_haddr[8]`` into ``u_ahb.ahb_hrdata[23]`` (r30: +0.066 ns).
Recovery stays met (+0.637 ns in func, +0.618 ns in shift).

Of the nets named in the GDS measurement of r30, ``net20152``,
``net16351``, ``net28224``, ``net26255``, ``net25882``, ``net33333``
and ``net25175`` exist in r31 with the named pin, and check_antennas
finds none of them over the ratio. ``net20152`` has one diode and
``net25175`` four, the others none. No GDS measurement of r31 confirms
them (section 5). ``u_merge.t1_ev[81]`` and ``tb_prev[97]`` are not net
names of r31, and ``net18589`` no longer reaches
``g_ch[7].u_fe.wcnt[11]``.

``make -f flow/flow.mk crossing_margin`` on the routed database::

    crossing          paths  bound_ns   skew_ns  extra_ns margin_ns  endpoint
    request_data       1152     0.610    -1.060      12.0    11.550  u_regs.count[26]$_DFF_PN0_/D
    request_address      11     8.346    -1.583      20.0    26.764  u_regs.write_q$_DFF_P_/D
    snapshot             68     7.482    -0.865      12.0    18.617  u_timebase.s1_cyc[12]$_DFFE_PN0P_/D
    read_data            32     8.244    -1.501      20.0    26.743  u_ahb.ahb_hrdata[31]$_DFFE_PN0P_/D

``make -f flow/flow.mk gate_check``, sign-off's ss parasitics, ``func``:

====================  ==========  =================================  ==========
Gate                  r31         startpoint                         r30
====================  ==========  =================================  ==========
u_ro_gate             -1.721 ns   ``ro_ready``                       -1.923 ns
u_coinc_gate          -2.307 ns   ``u_coinc.local_pending[0]``       -2.358 ns
front-end gates       +4.939 ns   ``u_regs.ch_en[5]``                +5.018 ns
                      or more                                        or more
====================  ==========  =================================  ==========

4 Second stepping
=================

The first pass's ECO stage ran two antenna rounds with diodes on r31's
base. They added 995 diodes (920 for 128 nets, then 75 for 9), which
eco_count counts as changed cells, so the stage stopped at 1,139 changed
cells against the 300 allowed. 34bf9ed makes the round use jumpers only.
On the detailed route it inserted none: each of its three iterations
found the same 270 violations, and GRT-0121 warned that one iteration
should run when the routing source is the detailed route. The 128 nets
stayed over the ratio, and the round and its second detailed route,
about 15 minutes, gained nothing.

The stage changed 144 cells, as in r30. Its sign-off had not ended
when this record was written: its drc check was still running after
54 min, and the shift simulation of the ECO netlist, which follows it,
had not run. Every other check had given its result: frozen, equiv,
rtl, bench, coverage, mutants and gatesim pass, and routing, antenna,
lvs, slack, clocks and electrical are open as in the base. Its figures
are therefore not in ``runs/signoff.csv``, whose ECO rows are still
r30's. ``make -f flow/flow.mk merge_loop`` ran on the ECO's routed
database.

=================================  ===================  ===================
Figure                             r31 ECO              r30 ECO
=================================  ===================  ===================
cells changed                      144                  144
antenna                            128 nets             2,018 nets
setup, func, ss                    -4.933 ns, 1,746     -3.893 ns, 1,686
                                   endpoints            endpoints
hold, ss / tt / ff                 met / -0.090 /       met / -0.063 /
                                   -0.118 ns            -0.067 ns
select loop, pairs / heads / tie   -3.581 / -4.260 /    -2.914 / -3.347 /
                                   -3.851 ns            -3.122 ns
slew / capacitance faults, ss      9,290 / 94 pins      4,335 / 77 pins
LVS shorts                         2,569                2,985
=================================  ===================  ===================

The antenna nets fell from 2,018 to 128. Setup, hold, the select loop
and the electrical faults are worse, for the base's reasons (section 3).

5 Antenna ratios on the GDS
===========================

``scripts/antenna_gds.sh`` reads a GDS into Magic, extracts it without
parasitics and runs ``antennacheck`` with the kit's antenna rules. It
fails on any violation, and on a run that it cannot read to its end. CI
runs it on four generated layouts (``tests/cases/antenna_bad.py``): a
1,000 um met1 wire on an inverter's input fails (ratio 2,910), as does a
300 um wire whose driver joins it only through met2 (876), and a 10 um
wire and a met1-joined driver pass.

On r31's GDS, Magic read the layout in 64 s and extracted it in
1,018 s, at 11.4 GB. Its check works on the flattened netlist, gates
inside the ten SRAMs included. A kit SRAM alone took 5 to 12 min of
check, so the whole block needs some hours. The run was stopped during
the check after 21 min, to keep memory for the sign-off beside it, and
gave no figure. An earlier run on the first pass's GDS was stopped
after 43 min of check for the same reason. Magic also counts a via4
stacked on a via3 at four times its cut area (seen on the flow's own
example design), so a full run may list via ratios that are not real.

6 Not run
=========

The GDS antenna measurement of r31 did not finish (section 5). The
ECO's drc check and its shift simulation had not ended at the time of
this record (section 4). No repair
on the routed wires ran after the antenna repair, so the diodes' slew
faults stand. Jumpers alone, or a larger ratio margin on the global
route, were not tried in the base. The ECO stage's jumper round does
nothing on the detailed route (section 4). A repair that fits the ECO's
cell count, such as jumpers on the global route of its own nets before
their detailed route, or diodes on those nets within the 156 cells left,
was not written.
