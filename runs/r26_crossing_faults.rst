================================================================
r26 Crossing faults mended, and the layout run again
================================================================

1 Faults and cases
==================

Four faults at the ports and crossings were mended in the RTL at
b31814a, and the reference model and the locked bench were taken again
from the lock with the same rules. The table gives each fault, its
mend and the directed case that shows it. Every case of the port bench
(``tests/cases/port_cases_tb.sv``, an extra bench of both sign-off
configurations) compares each output port with the model in every
cycle. It was built with the sign-off command's own Verilator options
and run on the RTL of 549f78a and of b31814a.

==============  ==========================================  ==================================================
Case            Mend                                        Result on the RTL of 549f78a
==============  ==========================================  ==================================================
replay          request toggle held at 0 while the fabric   ``ahb_hrdata`` 0x00ab0123 in fabric cycle 88,
                domain sees the core domain in reset        expected 0x00100010 (RO_CFG after a core reset)
replay_ack      the same                                    ``ahb_hrdata`` 0x100 and ``ahb_hreadyout`` 1
                                                            a cycle ahead of the model, in fabric cycle 268
snap_step       no snapshot within three network cycles     ``trim_word`` 0x0 in core cycle 132, expected
                of the one before                           0x7ed13
scratch_raw     SCRATCH read in the data phase of its       ``ahb_hrdata`` 0xa5a5a5a5, expected 0x12345678
                write returns ``ahb_hwdata``
==============  ==========================================  ==================================================

All four pass on b31814a. Two results differ from the first
description of the faults. In snap_step the first wrong value of
``trim_word`` is 0x0, not 0xFFFFF, and in replay_ack the replayed
request took the new read's address and ended it early with 0x100, not
with the value before the reset. Both still fail before the mend.
replay_ack leaves out reset delays of about 64 to 120 ns after the
address phase. There the reset falls between the core's capture of the
read data and the slave's load of it, and the model clears the
captured data where the RTL and section 2 of the interface
specification keep it (pending row ``model_reset_window``).

The fourth fault has no effect in a simulation without delays, so it
has a unit case of its own (``scripts/request_crossing.sh``). It joins
``tsu_ahb`` and ``tsu_regs`` through transport delays of 0.1 ns on the
toggle, 12.0 ns on the address and 12.5 ns on the write data (the bound
and 0.5 ns of core clock skew). On 549f78a every read returns the write
before (``COINC_WIN read back 0x00000000, expected 0x00001234``), on
b31814a all eight values read back, and it fails on
``tests/cases/bad_request_crossing.sed`` in CI.

With the mended RTL the locked bench passes its twelve runs, and
coverage (3 of 3) and mutants (2 of 2, one survivor in
``u_coinc.remote_ptr`` as before) pass with the extra bench.

2 Layout
========

r26 is ``make signoff RECORD=--record ROUTE_CORES=14 JOBS=6`` in a
clean clone of b31814a. The clone was brought to 9edda2e before the
sign-off began; the commits between change no flow input, only the
documents, the port bench and its stanzas in the sign-off
configurations. Synthesis to the GDS took 2 h 2 min.

Synthesis gave 98,353 cells (84,793 without buffers, 17,462 flops),
447 more than the frozen netlist, and the floorplan derived a core
width of 1,860.70 um from 48%. The die grew to 1,880.70 x 2,813.44 um
(5,291,242 um2). The legal placement gave WNS -1.754 ns and TNS
-31.9 ns in the flow constraints, led by the recovery paths from the
core's internal reset into the timebase (r25: -0.569 ns). After the
tree the global route overflowed by 224,692, with 144 hold delay
cells::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            370919        330234           89.03%             9 /  2 / 43025
    met2            430755        498656          115.76%             2 / 11 / 120593
    met3            459345        338951           73.79%             6 /  2 / 19485
    met4            289354        258569           89.36%             1 /  5 / 41589
    Total          1550373       1426410           92.00%            18 / 20 / 224692

The detailed router's first iteration left 1,122,635 violations, and
the final report gives WNS -6.323 ns, TNS -1,164.9 ns and hold
-0.096 ns. The layout picture is ``r26_layout.png``.

3 Sign-off of the base
======================

The base's sign-off ended in SIGNOFF FAIL with 20 checks passing. The
seven classes of r25 are open under their rows, and goals fails on the
die: 5,291,242 um2 against at most 5,290,000 um2. The table compares
the figures with r25's.

=================================  ======================  ======================
Figure                             r26                     r25
=================================  ======================  ======================
cells at synthesis                 98,353                  97,906
die (um2)                          5,291,242               5,283,540
setup, func, ss                    -6.913 ns, 1,307        -4.786 ns, 1,751
                                   endpoints               endpoints
recovery, func / shift, ss         -1.868 / -1.087 ns      met / met
hold, func and shift, tt / ff      -0.046 / -0.027 ns      -0.064 ns at ff
port skew, core_clk, ss            0.720 ns (117 of 428)   1.139 ns (40 of 428)
clock pin slew, tt                 917 ps (172 pins)       699 ps (145 pins)
slew / capacitance faults, ss      6,230 / 152 pins        4,973 / 144 pins
antenna                            1,999 nets              1,977 nets
routing shorts                     155,208                 122,210
DRC markers (KLayout deck)         208,692                 184,232
LVS shorts                         2,891                   2,975
static IR drop, VDD                0.35% at 272.9 mW       0.34% at 268.1 mW
cell area (um2)                    1,277,810               1,259,530
merge loop, pairs / heads          -1.838 / -2.103 ns      -1.657 / -1.959 ns
=================================  ======================  ======================

The worst setup path runs from ``u_coinc.remote_time[4][31]`` into
``u_coinc.local_pending[10]``, and the recovery misses run from
``u_clkctl.g_domain[0].rst_int_q`` into the timebase's registers. Both
follow from the new placement of a changed netlist on a route that
overflows further than r25's. ``scripts/reset_sim.sh`` passed on the
final netlist, and ``scripts/scan_shift.sh`` flushed all eight chains
(2,182 and 2,183 flops). The record rewrote ``runs/signoff.csv``.

``make -f flow/flow.mk crossing_margin`` on the routed database gives
the margin of each crossing's held data beyond the edge at which its
toggle first reaches the synchronizer, with the toggle's own delay left
out::

    crossing          paths  bound_ns   skew_ns  extra_ns margin_ns  endpoint
    request_data       1152     0.797    -1.252      12.0    11.545  u_regs.count[444]$_DFF_PN0_/D
    request_address      11     8.075    -1.135      20.0    26.939  u_regs.write_q$_DFF_P_/D
    snapshot             68     6.756    -0.874      12.0    17.881  u_timebase.s1_cyc[13]$_DFFE_PN0P_/D
    read_data            32     7.613    -1.008      20.0    26.605  u_ahb.ahb_hrdata[5]$_DFFE_PN0P_/D

The write data now has a core cycle less 1.252 ns of skew beyond its
bound, where the copy before the mend had only the toggle's own delay
and the bound's slack, less the skew.

4 Second stepping
=================

The patch of the second stepping applied to the mended RTL without
change, and the ECO stage changed 144 cells on r26's routed base
(``eco_count.py``, limit 300). Its sign-off ended in SIGNOFF FAIL with
21 checks passing: equiv, rtl, frozen, bench, coverage and mutants pass
(the last two with the rotation cases and the port cases against the
patched model), the base's seven classes are open, and goals fails on
the base's die. The shift simulation flushed every chain of the ECO
netlist.

=================================  ======================  ======================
Figure                             r26 ECO                 r25 ECO
=================================  ======================  ======================
cells changed                      144                     146
setup, func, ss                    -7.462 ns, 1,377        -4.991 ns, 1,712
                                   endpoints               endpoints
recovery, func / shift, ss         -1.792 / -1.054 ns      met / -0.068 ns
hold, tt / ff                      -0.049 / -0.029 ns      -0.057 ns at ff
select loop, pairs / heads / tie   -3.486 / -3.899 /       -2.747 / -3.647 /
                                   -3.291 ns               -2.890 ns
routing shorts                     181,776                 143,204
DRC markers                        211,182                 188,819
antenna                            2,005 nets              2,011 nets
=================================  ======================  ======================

``make signoff`` took 3 h 50 min in all and ended with an error, as
both sign-offs fail.

5 Fixed outline (r27)
=====================

The outline is fixed at RTL freeze, so the die goal must not move with
the netlist's area. From 8e0e747 the floorplan takes the frozen core
width (``CORE_WIDTH`` = 1,859.78 um) in place of the width from 48%.
``make -f flow/flow.mk grt`` in a clean clone of 8e0e747 (r27) gives
the die of r18 to r25 again:

=================================  ======================  ======================
Figure                             r27 (8e0e747)           r26 (b31814a)
=================================  ======================  ======================
core (um)                          1,859.78 x 2,790.72     1,860.70 x 2,793.44
die (um2)                          5,283,540               5,291,242
utilization at the floorplan       48.0%                   47.8%
legal placement WNS / TNS          -0.541 / -1.022 ns      -1.754 / -31.9 ns
legal placement hold               +0.061 ns               +0.061 ns
global route of the placement      174,614                 --
global route after the tree        206,579                 224,692
=================================  ======================  ======================

The same netlist placed on the frozen outline meets the placement
target (WNS within 0.6 ns) that r26's placement missed, and the recovery
paths into the timebase no longer lead it. The global route of the
legal placement overflowed by 174,614, most of it on met2 (99,575,
109.2% of its resource)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            368801        307972           83.51%            10 /  2 / 30403
    met2            430665        470119          109.16%             2 / 11 / 99575
    met3            457836        311606           68.06%             7 /  1 / 12790
    met4            289492        238556           82.41%             1 /  5 / 31846
    Total          1546794       1328253           85.87%            20 / 19 / 174614

The tree, the shift hold stage (118 hold buffers) and the global route
after the tree (``make -f flow/flow.mk .../5_1_grt.odb``, 7 threads)
followed in the same clone. The route overflowed by 206,579 with 278
hold delay cells, 7.6% less than r26 and 4.8% more than r25 on the
frozen netlist, and its timing on the global route's parasitics was WNS
-4.198 ns, TNS -594.0 ns and hold -0.070 ns::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            369409        321723           87.09%            10 /  1 / 38036
    met2            430665        488452          113.42%             2 / 10 / 112070
    met3            457836        329938           72.06%             7 /  2 / 16556
    met4            289492        256006           88.43%             1 /  5 / 39917
    Total          1547402       1396119           90.22%            20 / 18 / 206579

6 Not run
=========

The flow of 8e0e747 was not taken through the detailed route and the
sign-off in this run, so the sign-off figures above are r26's, on a die
0.02% over its goal. The hand-off views were not written again from
r26's layouts. No repair on the routed wires, antenna repair or second
detailed-route iteration was run, as in r25.
