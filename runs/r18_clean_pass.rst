==========================================
r18 Pass from a clean checkout of bd8dd88
==========================================

1 Run
=====

``make signoff`` was started in a fresh clone of commit bd8dd88 with an
empty build folder. That commit holds the frozen RTL, in which each bit of
``TB_CTRL.K`` passes a synchronizer cell, and flow defaults that reach the
GDS on an overflowing route: no repair on the routed wires, no antenna
repair and one detailed-route iteration on 14 threads. Every other stage
used 7 threads. No setting was given on the command line.

The table gives the time of each stage.

===================  ==========  ===============================================
Stage                Time        Result
===================  ==========  ===============================================
synthesis            6 min       97,906 cells, 84,325 without buffers
floorplan to grid    1 min       core 1,859.78 x 2,790.72 um, utilization 47.9%
global placement     90 min      routability-driven, then timing-driven
repair and legalize  14 min      WNS -0.079 ns, TNS -0.117 ns, hold +0.061 ns
scan stitching       1 min       8 chains of 2,186 and 2,187 flops, 2 lockups
clock trees          20 min      WNS -1.799 ns, TNS -51.8 ns, hold +0.050 ns
===================  ==========  ===============================================

The figures are those of the flow constraints at the slow corner, with
placement parasitics.

2 Placement and scan
====================

The placement after repair and legalization came within 0.08 ns of the
period, against -0.496 ns on the netlist of 6a3556e (r16). The worst
path runs from the remote primitive's time in ``u_coinc`` into the
register file's header-loss flag.

::

    worst slack max -0.079
    tns max -0.117
    u_coinc.link_time[16]$_DFF_PN0_/Q  u_regs.hdr_lost_pending$_DFF_PN0_/D  -0.079

The stitching formed the same chains as in r17. The second lockup latch is
now launched by a port register of ``u_netcap``, not by the first stage of
a synchronizer.

::

    lockup                chain from       to         launching_flop
    scan_lockup_0_1           0 fab_clk    net_clk    u_ahb.req_wdata[27]$_DFFE_PP_
    scan_lockup_0_2           0 net_clk    core_clk   u_netcap.time_cyc[25]$_DFF_PN0_

``scripts/scan_shift.sh`` flushed all eight chains of the stitched netlist
(``PASS chain 0: 2186 flops, 66 bits compared, 0 wrong`` and likewise for
the other seven).

3 Clock trees
=============

The tree builder again put the ten clock gates on a tree of their own,
ahead of the register tree, so each front end's gate enable loses 4.01 ns
of setup skew. Setup repair resized 709 cells and inserted 208 buffers,
and hold repair inserted 777 buffers.

::

    Clock core_clk
       5.10 source latency u_regs.ch_en[7]$_DFFE_PN0P_/CLK ^
      -1.41 target latency u_clkctl.g_fe[7].u_fe_gate.u_icg/CLK ^
       4.01 setup skew

The worst path after repair runs from the merge output into the
coincidence unit, whose registers sit behind their own clock gate.

::

    u_merge.out_ev[59]$_DFFE_PN0P_/Q  u_coinc.local_pending[7]$_DFF_PN0_/D  -1.799

4 Outline and utilization
=========================

The table gives the outline and the utilization of r18's final database,
as ``scripts/check_floorplan.tcl`` measured it (``make floorcheck`` with
``CHECK_DB`` on ``6_final.odb``). Utilization is the scan netlist's cell
area over the core less the SRAMs and their 20 um halos.

=========================  ==========================================
Item                       Value
=========================  ==========================================
die                        1,879.78 x 2,810.72 um
core                       1,859.78 x 2,790.72 um
utilization                48.1% (1,003,725 over 2,087,984 um2)
placed, with repair        60.1%
placed cells               118,641, of which 10 SRAMs (no fill, tap or decap cells)
=========================  ==========================================

The same run found the SRAMs fixed in their orientations with 60 um gaps
and 20 um halos, every signal pin on its edge, signals on met4 and below,
every flop a scan flop, and all eight chains whole.

5 Route
=======

The global route after the tree overflowed by 204,533, about as in r17
(194,265), and again most on met2.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            368640        310656           84.27%            11 /  1 / 35352
    met2            430665        483677          112.31%             2 / 20 / 109488
    met3            457836        306121           66.86%             8 /  1 / 15648
    met4            289492        260733           90.07%             1 /  7 / 44045
    Total          1546633       1361187           88.01%            22 / 29 / 204533

With the parasitics of the global route, the worst setup path at the slow
corner is a front end's baseline update (-3.081 ns, TNS -560.5 ns), and
the worst hold -0.171 ns, since no repair ran on the routed wires.

::

    g_ch[4].u_fe.e1_shift[0]$_DFF_PN0_/Q  g_ch[4].u_fe.base[15]$_DFFE_PN0P_/D  -3.081
    u_timebase.p_cyc[18]$_DFFE_PN0P_/Q    u_timebase.s3_error[28]$_DFFE_PN0P_/D  -2.953

The detailed route ran its first iteration (iteration 0) on 14 threads
in 1 hour 23 minutes and left 843,039 violations, against 838,240 after
the same iteration in r17. Shorts are 694,106 of them, spread over met1
to met4.

::

    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing          0    164      0     13      0    412      0   4758      0
    Metal Spacing        0      0  20689      0  15651      0  27687      0  15903
    Recheck            153      0  10486      0  18561      0  24125      0  10263
    Short                0     23 117169   3891 173574  18255 220389  18380 142425

The picture shows the routed block (north up, ``make -f flow/flow.mk
picture`` on r18's final database). Grey is signal wire on met1 to met4,
dense everywhere but over the rings, whose obstructions show black.

.. image:: r18_layout.png

The flow's final report, on the extracted layout at the slow corner in
the flow constraints, has the merge output into the coincidence unit as
the worst path, at -4.924 ns (TNS -974.5 ns, hold -0.203 ns). The GDS
was written 4 hours 14 minutes after the start.

::

    worst slack max -4.924
    tns max -974.505
    worst slack min -0.203
    u_merge.out_ev[59]$_DFFE_PN0P_/Q  u_coinc.local_pending[7]$_DFF_PN0_/D  -4.924

6 Own checks
============

On r18's final netlist, ``scripts/scan_shift.sh`` flushed all eight
chains (``PASS chain 0: 2186 flops, 66 bits compared, 0 wrong`` and
likewise for the others), and ``scripts/reset_sim.sh`` found every control
output known after reset.

::

    reset_sim: PASS control outputs known for 200 core and 200 fab cycles from edge 14 of every clock after release

7 Sign-off
==========

The first whole sign-off run after the GDS was stopped after about 75
minutes, with the end of a working session. The run was then repeated
whole, with ``--record``, in the same clone and on the same build folder,
with the sign-off files of 270aff7 (the pending list, and the IR check fed
at the ends of the met5 straps). It took 2 hours 48 minutes on 8 jobs,
most of it the kit's KLayout DRC deck (73 minutes) and the reading of its
markers. The table lists every check.

::

    SIGNOFF FAIL tsu (not signed off): 20 passed; failed: record; open: routing, antenna, drc, lvs, slack, clocks, electrical, constrained; not applicable: lock, frozen, rebuilt, levels, faults

=============  ======  ==================================================
Check          Result  Note
=============  ======  ==================================================
lock           N/A     the clone had no locked limits beside it
frozen         N/A     the configuration freezes nothing
rebuilt        N/A     no committed view is listed
design         pass    14 of 14
size           pass    2 of 2
structure      pass    7 of 7
bench          pass    18 of 18
coverage       pass    3 of 3
equiv          pass    6 of 6
crossings      pass    12 of 12
placement      pass    4 of 4
grid           pass    7 of 7
gatesim        pass    24 of 24
mutants        pass    2 of 2
parasitics     pass    3 of 3
macros         pass    11 of 11
corners        pass    12 of 12
power          pass    5 of 5, 264.67 mW
ir             pass    2 of 2, fed at the ends of the met5 straps
exceptions     pass    3 of 3
sdc            pass    25 of 25
rtl            pass    6 of 6
goals          pass    2 of 2 (merge_events_per_cycle 1,
                       sample_to_merge_cycles 10)
levels         N/A     no hardened block
faults         N/A     no fault is listed
antenna        open    1,836 nets and 2,384 pins over a ratio (no antenna
                       repair ran)
electrical     open    6 of 19: 4,389 pins over the slew limit at ss
                       (worst a ring SRAM's din0, 32.3 ns), 171 over the
                       capacitance limit, and 6 scan_in ports without a
                       port buffer
slack          open    38 of 48: func setup -5.800 ns at ss (merge output
                       into the coincidence unit, 1,208 of 43,884
                       endpoints, 1,568 ns in all), func hold -0.147 ns at
                       ss and -0.100 ns at ff (3 and 16 endpoints), shift
                       hold -3.728 ns at ss on 127 endpoints and output
                       hold -2.348 ns on ahb_hrdata
clocks         open    9 of 16: port skew of core_clk 1.215 ns and of
                       scan_clk 3.944 ns at ss, clock pin slew 754 ps
constrained    open    18 of 19: the scan paths through the two lockup
                       latches cross domains in func with no bound
routing        open    4 of 25: 134,322 shorts, and rule faults on met1 to
                       met4 (for example 11,649 cut shorts on via3)
lvs            open    8 of 11: 3,134 shorts, and router wires on the
                       SRAMs' inner met1 at 433,008 and 127,230 points
drc            open    3 of 27: 197,127 markers in 24 rules, most of them
                       m2.7 (85,069), m2.2 (60,656) and m1.2 (27,345)
record         fail    the pending row for the missing record, which this
                       run wrote (runs/signoff.csv), so the row is removed
=============  ======  ==================================================

Every open item stands under its pending row, with the figures above.
The clock misses come from the early clock gates and from the core tree's
lag behind the network tree under ``scan_clk``.

::

    fail port_skew/func/ss_100C_1v60/core_clk: 1.2148 ns (at most 0.5), u_readout.ro_data[35]$_DFFE_PN0P_/CLK at 4.447, mean 5.661; 118 of 428 port registers over
    fail slew/func/tt_025C_1v80: 753.99 ps (at most 150), g_ch[7].u_fe.e4_amp[7]$_DFF_PN0_/CLK; 136 of 17494 pins over
    fail port_skew/shift/ss_100C_1v60/scan_clk: 3.9437 ns (at most 1.2), u_netcap.snap_sec[3]$_DFFE_PP_/CLK at 6.794, mean 10.74; 285 of 17492 port registers over

DRC, LVS, routing and antenna all follow from the route, which left
shorts and spacing faults wherever the overflowing global route had more
wires than tracks (route_overflow, record r19).

::

    fail rule/m2.2: 60656 of 'm2.2 : min. m2 spacing : 0.14um'
    fail rule/m2.7: 85069 of 'm2.7 : min. m2 holes area : 0.14um²'
    fail shorts: 3134 shorts: VDD [place28284/VPB (1377.70, 545.36)] with VSS [place28284/VNB (1377.70, 545.36)] ...

Three misses were fixed in the constraints and scripts after this run,
and take effect from the next pass. The lockup latches' scan paths are
bounded in func (commit 085fe2f, which passed constrained on r18's
database with ``signoff run --only constrained,exceptions,sdc``). Each
scan input gets a port buffer after stitching (commit a08f857, buf_8 since
5c9e9db). scan_clk is fed from its pin through two clock buffers, since
the tree builder had put its root buffer 2.2 mm from the pin (5c9e9db).
