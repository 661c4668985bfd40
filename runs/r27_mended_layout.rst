==================================================================
r27 The mended RTL laid out on the fixed outline, and its hand-off
==================================================================

1 Reference model and the case replay_ack
=========================================

The reference model was copied again from the lock at 8d5b72b. It now
clears the snapshot, request and acknowledge toggles at clock edges
while their domain is in reset or sees the other domain in reset, and
it gives the held data (snapshot time, request address, write flag and
data, read data) no reset, as section 2 of the interface specification
states. The RTL already did so and is unchanged. The second stepping's
model patch applies to the new model with a line offset only.

The port case ``replay_ack`` now asserts the core reset 3 to 148 ns
after the address phase of a COINC_WIN read, in steps of 0.73 ns (199
reads), and holds it for 248 ns. It includes the window of about 64 to
120 ns between the core's capture of the read data and the slave's
load of it. The case fails if the sweep does not reach both outcomes
and an OKAY read in that window. Built with Verilator from the RTL of
1f8dc1f, at a core period of 12 ns:

=====================  ====================================================
Model                  Result
=====================  ====================================================
corrected (8d5b72b)    BENCH PASS: 93 reads OKAY with 0x00000500, 55 of
                       them in the window, and 106 with ERROR; every read
                       after the reset returns 0x00000100
before (1f8dc1f)       BENCH FAIL at 110,352 ns: ``ahb_hrdata`` 0x500
                       against the model's 0x0, the read whose reset came
                       80.38 ns after its address phase, the first read
                       of the sweep that ends with OKAY
=====================  ====================================================

The cases ``replay``, ``snap_step`` and ``scratch_raw`` pass with both
models and with the patched model of the second stepping.
``make function`` (lock, design, bench, coverage and mutants, 2 jobs)
passed on the corrected model in 8 min: twelve runs of the locked
bench, coverage 3 of 3 (99.4% of lines and 97.5% of branches by the
design's own bench), and mutants 2 of 2 with the one survivor in
``u_coinc.remote_ptr`` as before. The sign-offs of section 3 ran the
same checks again in both configurations.

2 Layout
========

r27 is the flow of 8e0e747, whose outline is fixed at RTL freeze,
from a clean clone of that commit. Synthesis to the global route after
the tree ran before 1f8dc1f and is reported in record r26, section 5.
The detailed route, the final stage and the GDS followed in the same
clone (``make -f flow/flow.mk gds ROUTE_CORES=14``, 37 min). The
clone was then brought to 8d5b72b. The commits in between change no
flow input: the stamps hash the contents, and every stage stayed up to
date. ``make signoff RECORD=--record JOBS=4`` then ran both sign-offs
and the ECO stage in 92 min.

The detailed router's first iteration left 950,055 violations (r25:
874,843). The flow's final report gives WNS -4.084 ns, TNS -825.0 ns
and hold -0.159 ns in the flow constraints (r25: -4.402 ns, -1,275.0 ns
and -0.074 ns). The layout picture is ``r27_layout.png``.

3 Sign-off of the base
======================

The base's sign-off ended in SIGNOFF FAIL with 20 checks passing. The
seven classes of r25 are open under their rows. Goals failed only
because the pending row of the die goal covered nothing: the die,
5,283,540 um2, is within its goal of 5,290,000 um2. The row is removed,
so goals passes from this commit on, and 21 checks pass, as in r25.
The table compares the figures with those of release 1.0 (r25) and
r26.

=================================  ===================  ===================  ===================
Figure                             r27                  r25 (release 1.0)    r26
=================================  ===================  ===================  ===================
die (um2)                          5,283,540            5,283,540            5,291,242
setup, func, ss                    -4.383 ns, 1,381     -4.786 ns, 1,751     -6.913 ns, 1,307
                                   endpoints            endpoints            endpoints
fab_clk setup, ss                  -0.139 ns            -1.467 ns            -3.428 ns
recovery, func / shift, ss         -1.022 / -1.669 ns   met / met            -1.868 / -1.087 ns
scan_out[0] bound, func, ss        -0.135 ns            met                  met
hold, ss / tt / ff                 -0.118 / -0.151 /    -0.016 / -0.064 /    met / -0.046 /
                                   -0.148 ns            -0.064 ns            -0.027 ns
port skew, core_clk, ss            1.328 ns (62 of      1.139 ns (40 of      0.720 ns (117 of
                                   428)                 428)                 428)
port skew, scan_clk, ss            1.406 ns             met                  met
clock pin slew, tt                 1,227 ps (131 pins)  699 ps (145 pins)    917 ps (172 pins)
slew / capacitance faults, ss      5,505 / 141 pins     4,973 / 144 pins     6,230 / 152 pins
antenna                            2,060 nets           1,977 nets           1,999 nets
global route after the tree        206,579              197,058              224,692
routing shorts                     130,977              122,210              155,208
DRC markers (KLayout deck)         188,284              184,232              208,692
LVS shorts                         2,887                2,975                2,891
static IR drop, VDD                0.34% at 270.3 mW    0.34% at 268.1 mW    0.35% at 272.9 mW
cell area (um2)                    1,268,647            1,259,530            1,277,810
merge loop, pairs / heads          -1.948 / -2.161 ns   -1.657 / -1.959 ns   -1.838 / -2.103 ns
=================================  ===================  ===================  ===================

Against release 1.0 the core and fabric setup, the die and the LVS
shorts are better. The recovery, output bound, hold, port skew, clock
slew, electrical, antenna, routing, DRC and merge-loop figures are
worse. Two of them have a cause read from the paths:

* Recovery. The worst path runs from ``u_clkctl.g_domain[0].rst_int_q``
  through the reset bypass and 11 buffers in series (``place*``, buf_4
  and buf_2, each driving the next and 12 to 24 flops) into
  ``u_timebase.s3_integ``. The fanout tree that ``fanout_tree.tcl``
  builds on ``core_rst_int_n`` before the timing-driven placement is
  taken out again by the placer's own ``repair_design``: its table
  reports 18,242 buffers removed and 18,214 inserted. It then strings
  the net along its wire. On the global route the path read -0.123 ns;
  on the detailed route, extracted and derated, it reads -1.022 ns.
* Output bound. ``scan_out[0]`` is driven by the last register of
  chain 0, ``u_timebase.tb_prev[82]``, over a net of 854.8 fF that the
  scan stitch made after the electrical repair. No later stage repairs
  that net, and its port buffer is the worst slew pin of the design.

``scripts/reset_sim.sh`` passed on the final netlist, and
``scripts/scan_shift.sh`` flushed all eight chains (2,182 and 2,183
flops). The record rewrote ``runs/signoff.csv``.

``make -f flow/flow.mk crossing_margin`` on the routed database::

    crossing          paths  bound_ns   skew_ns  extra_ns margin_ns  endpoint
    request_data       1152     0.844    -0.973      12.0    11.871  u_regs.count[362]$_DFF_PN0_/D
    request_address      11     8.485    -1.384      20.0    27.101  u_regs.write_q$_DFF_P_/D
    snapshot             68     7.276    -0.858      12.0    18.418  u_timebase.s1_cyc[12]$_DFFE_PN0P_/D
    read_data            32     3.907    -4.659      20.0    19.249  u_ahb.ahb_hrdata[6]$_DFFE_PN0P_/D

``make -f flow/flow.mk gate_check`` (new at 8d5b72b) gives the setup
slack of each clock gate's enable at ss in ``func``. It runs one corner
in a session of its own with sign-off's ss parasitics:

====================  ==========  =================================  ==========  ==========
Gate                  r27         startpoint                         r26         r24
====================  ==========  =================================  ==========  ==========
u_ro_gate             -2.121 ns   ``u_regs.ch_en[2]``                -2.667 ns   -2.725 ns
u_coinc_gate          -1.695 ns   ``u_coinc.local_pending[1]``       -0.130 ns   -0.282 ns
front-end gates       +4.947 ns   ``u_regs.ch_en[4]``                +5.185 ns   +4.716 ns
                      or more                                        or more     or more
====================  ==========  =================================  ==========  ==========

The r26 column was measured with this script on r26's database and
sign-off parasitics. The r24 column is from record r24.

4 Second stepping
=================

The ECO stage changed 144 cells on r27's routed base (``eco_count.py``,
limit 300). Its sign-off ended in SIGNOFF FAIL with 21 checks passing.
Equiv, rtl, frozen, bench, coverage and mutants pass; the last two ran
the rotation cases and the port cases against the patched model. The
base's seven classes are open. Goals failed only on its own die row,
which is removed, so 22 checks pass, as in r25. The shift simulation
flushed every chain of the ECO netlist.

=================================  ===================  ===================
Figure                             r27 ECO              r25 ECO
=================================  ===================  ===================
cells changed                      144                  146
setup, func, ss                    -4.510 ns, 1,399     -4.991 ns, 1,712
                                   endpoints            endpoints
fab_clk setup, ss                  -0.138 ns            --
recovery, func / shift, ss         -0.842 / -1.164 ns   met / -0.068 ns
hold, ss / tt / ff                 -0.123 / -0.153 /    -0.057 ns at ff
                                   -0.135 ns
select loop, pairs / heads / tie   -2.959 / -3.110 /    -2.747 / -3.647 /
                                   -3.382 ns            -2.890 ns
routing shorts                     150,975              143,204
DRC markers                        191,179              188,819
antenna                            2,113 nets           2,011 nets
=================================  ===================  ===================

The select loop's worst figure (-3.382 ns, from the tie pointer) is
better than release 1.0's (-3.647 ns, from the head flags). The figure
from the pair results and the one from the tie pointer are worse.

5 Hand-off views
================

``make handoff`` and ``make eco_handoff`` (``NUM_CORES=2``, 5 min) wrote
both revisions' views from r27's routed databases. Each timing model is
written in an OpenROAD session of its own. The 1,357 ``cell_rise``
values average, at most:

===================  ======================  ======================
Model                base                    second stepping
===================  ======================  ======================
fast                 2.64 ns, 6.95 ns        2.64 ns, 6.98 ns
slow                 7.05 ns, 18.93 ns       7.04 ns, 18.99 ns
===================  ======================  ======================

The views were not read back into a top-level timing run.

6 Trial r28, not taken
======================

The recovery cause of section 3 was tried at the global route in a
clean clone of 8d5b72b with two changes to the placement stage, both
left out of the repository:

* after the timing-driven placement, every buffer below the nets that
  have more than 200 loads (407 buffers) was removed;
* the trees were built again on the placed loads, with levels added
  until each root drives at most 8 buffers.

Protecting the tree buffers with ``set_dont_touch`` instead stopped the
placer's repair with RSZ-3006.

=================================  ===================  ===================
Figure, flow constraints           r28                  r27
=================================  ===================  ===================
legal placement WNS                -1.299 ns            -0.541 ns
global route of the placement      184,439              174,614
global route after the tree        217,631              206,579
WNS on the global route            -4.401 ns            -4.198 ns
recovery on the global route       -0.331 ns (into      -0.123 ns (into
                                   ``g_ch[7].u_fe``)    the timebase)
AHB read path on the global route  -1.186 ns            +0.245 ns
=================================  ===================  ===================

Every figure is worse, so r28 was not routed. The front ends' reset
reaches them through two trees in series, the core reset's and then
each channel's ``fe_rst_n``, with the gate between them placed where
the chain had left it. After the repair of the placement that path led
the recovery misses.

A second variant kept r27's global placement and built the trees again
at the start of the electrical repair (``3_2_resize``), with a root of
at most 16 buffers, on the 22 nets whose buffers end in more than 200
loads; it also repaired the nets of the scan stitch. After the repair
the recovery read -0.899 ns into ``g_ch[7].u_fe``, against +1.238 ns
in r27 at the same stage: the root nets from the core reset's gate and
from each channel's reset gate to their top tree buffers cross the die,
and ``repair_design`` strung 7 and 12 buffers along them. The variant
was stopped there. A tree whose root stands at its driver, or a driver
moved to its tree's root, is the next thing to try.

7 Not run
=========

No repair on the routed wires, antenna repair or second detailed-route
iteration was run, as in r25 and r26. The net from the last register of
chain 0 to ``scan_out[0]`` was not repaired.
