==================================================================
r30 Reset trees built again after placement
==================================================================

1 What changed
==============

Record r27 traced two of its regressions against release 1.0 (r25) to
the placement stages:

* The timing-driven placement's own ``repair_design`` takes out the
  trees that ``fanout_tree.tcl`` builds on the reset and scan-enable
  nets before that placement, and buffers the nets again as chains. In
  r27 the core reset reached the timebase through 11 buffers in series,
  each driving 12 to 24 flops and the next buffer: 10.7 ns at ss, and
  recovery -1.022 ns at sign-off.
* The scan stitch makes its nets after the electrical repair. The net
  from chain 0's last register to the buffer of ``scan_out[0]`` crossed
  the die unbuffered (854.8 fF, 11.9 ns of slew at ss).

3be149f changes two stages, and nothing else:

* ``reset_tree.tcl`` runs at the start of ``3_2_resize``. It removes
  every buffer below a net whose buffer cone ends in more than 200
  loads, most of them reset or scan-enable pins, and builds the tree
  again on the placed loads: buf_8 levels in tiles of 50, 200 and
  800 um, at most 24 loads a buffer, up to a top level of at most 16
  buffers, and one buf_16 root at its centre. Loads that are gates (the
  channels' reset gates) hang on the root and skip the levels. A driver
  that is a gate moves beside its root, and the placer's buffers on its
  inputs are removed, so that ``repair_design`` buffers the long wires
  as lines of one load. Data nets keep the placer's buffers.
* ``scan_stitch.tcl`` runs ``repair_design`` after stitching.

On r27's global placement ``reset_tree.tcl`` rebuilt ten nets: the
core reset (4,064 loads, 246 buffers removed, 536 placed), each
channel's front-end reset (270 loads each, 61 to 107 buffers) and
``scan_en`` (17,472 loads, 1,350 buffers). The second repair after the
stitch buffered 96 nets with 328 buffers.

Three trial versions of the script ran on the same placement at
``3_2_resize`` (worst recovery path there, ideal clocks, ss):

=======================================================  ==========
Version                                                  recovery
=======================================================  ==========
r27, the placer's chain                                  +1.238 ns
trees, root buffer at the top level's centre, drivers    -0.790 ns
stay: 6 wire buffers from the core reset gate to the
root, the channel's reset gate 1.2 mm from its loads
driver moved beside the root, without the other two      +0.856 ns
parts: the placer's buffers on the moved gate's inputs
stayed (1.7 ns)
the version of 3be149f                                   +3.371 ns
=======================================================  ==========

2 Layout
========

r30 is a clone of main whose stage databases up to ``3_1_gpl`` are
r27's: the stages up to the global placement have the same inputs at
3be149f as at 8e0e747, and the stamps hash their contents. ``make -f
flow/flow.mk`` then ran ``3_2_resize`` to ``5_1_grt`` (28 min at 7
threads), ``make gds`` (detailed route at 14 threads, final stage and
GDS, 21 min) and ``make signoff RECORD=--record JOBS=4`` at 3be149f,
which ran both sign-offs and the ECO stage in 98 min. The layout
picture is ``r30_layout.png``.

Flow figures against r27 (flow constraints, estimated parasitics up to
the global route):

=================================  ===================  ===================
Figure                             r30                  r27
=================================  ===================  ===================
recovery after ``3_2_resize``      +3.371 ns            +1.238 ns
legal placement WNS, TNS           -0.602 ns, -2.844    -0.541 ns, -1.022
                                   ns                   ns
WNS after the tree                 -0.846 ns            -0.689 ns
recovery after the tree            +2.553 ns            +0.807 ns
global route after the tree        196,067              206,579
WNS on the global route            -2.771 ns            -4.198 ns
recovery on the global route       +2.249 ns            -0.123 ns
delay cells for hold on the        333                  278
global route
detailed route, first iteration    883,486              950,055
final report WNS, TNS, hold        -3.113 ns, -761.4    -4.084 ns, -825.0
                                   ns, -0.102 ns        ns, -0.159 ns
design area (um2)                  3,991,514            3,960,779
=================================  ===================  ===================

The legal placement reads 2 ps beyond the 0.6 ns of the placement
target; r27 met it with -0.541 ns.

3 Sign-off of the base
======================

The base's sign-off ended in SIGNOFF OPEN with 21 checks passing, as
in r25. The seven classes routing, antenna, drc, lvs, slack, clocks and
electrical are open under their rows of ``signoff/pending``. The record
rewrote ``runs/signoff.csv``. ``scripts/reset_sim.sh`` passed on the
final netlist, and ``scripts/scan_shift.sh`` flushed all eight chains
(2,182 and 2,183 flops).

=================================  ===================  ===================  ===================
Figure                             r30                  r25 (release 1.0)    r27
=================================  ===================  ===================  ===================
die (um2)                          5,283,540            5,283,540            5,283,540
setup, func, ss                    -3.693 ns, 1,644     -4.786 ns, 1,751     -4.383 ns, 1,381
                                   endpoints            endpoints            endpoints
fab_clk setup, ss                  +0.066 ns            -1.467 ns            -0.139 ns
recovery, func / shift, ss         +0.818 / +0.724 ns   met / met            -1.022 / -1.669 ns
scan_out[0] bound, func, ss        met (path-delay      met                  -0.135 ns
                                   group +0.486 ns)
hold, ss / tt / ff                 met / -0.065 /       -0.016 / -0.064 /    -0.118 / -0.151 /
                                   -0.067 ns            -0.064 ns            -0.148 ns
port skew, core_clk, ss            1.272 ns (42 of      1.139 ns (40 of      1.328 ns (62 of
                                   428)                 428)                 428)
port skew, scan_clk, ss            1.369 ns             met                  1.406 ns
clock pin slew, tt                 930 ps (138 pins)    699 ps (145 pins)    1,227 ps (131 pins)
slew / capacitance faults, ss      4,512 / 82 pins      4,973 / 144 pins     5,505 / 141 pins
antenna                            1,992 nets           1,977 nets           2,060 nets
global route after the tree        196,067              197,058              206,579
routing shorts                     123,152              122,210              130,977
DRC markers (KLayout deck)         172,380              184,232              188,284
LVS shorts                         3,182                2,975                2,887
static IR drop, VDD                0.34% at 270.6 mW    0.34% at 268.1 mW    0.34% at 270.3 mW
cell area (um2)                    1,299,382            1,259,530            1,268,647
merge loop, pairs / heads          -2.445 / -2.395 ns   -1.657 / -1.959 ns   -1.948 / -2.161 ns
=================================  ===================  ===================  ===================

Against release 1.0 the core and fabric setup, the recovery, hold at
ss, the electrical faults, the overflow and the DRC markers are better,
and the die and the ``scan_out[0]`` bound are as good. Hold at tt and
ff (by 1 and 3 ps), the port skews, the clock slew, the antenna nets
(15 more), the routing shorts (942 more, 0.8%), the LVS shorts, the
cell area and the merge loop are worse.

The merge loop's worst path runs from ``u_merge.equal_q[17]`` to
``u_merge.out_ev[112]`` through 12 buffers of the placer and the
electrical repair (``place*``, ``wire*``), the same cells as in r27.
It reads 19.138 ns of arrival against 18.683 ns in r27 with the same
clock latencies within 0.05 ns: the logic cells and buffers are slower
on the new wires (``place21529``, a buf_2 driving 7 loads, 1.18 ns;
``_147473_``, a nand2_1, 1.02 ns). No repair ran on the routed wires.
A sizing-only ``repair_timing`` (``-sequence sizeup,swap``) on the
routed base was tried in a scratch session to measure what it could
gain. It stopped with signal 11 in its first pass, once with sign-off's
extracted parasitics and once with placement estimates. The flow has
no such stage.

``make -f flow/flow.mk crossing_margin`` on the routed database::

    crossing          paths  bound_ns   skew_ns  extra_ns margin_ns  endpoint
    request_data       1152     1.097    -0.984      12.0    12.113  u_regs.count[26]$_DFF_PN0_/D
    request_address      11     8.455    -1.403      20.0    27.052  u_regs.write_q$_DFF_P_/D
    snapshot             68     7.205    -0.780      12.0    18.425  u_timebase.s1_cyc[12]$_DFFE_PN0P_/D
    read_data            32     8.204    -0.940      20.0    27.264  u_ahb.ahb_hrdata[10]$_DFFE_PN0P_/D

``make -f flow/flow.mk gate_check``, sign-off's ss parasitics, ``func``:

====================  ==========  =================================  ==========
Gate                  r30         startpoint                         r27
====================  ==========  =================================  ==========
u_ro_gate             -1.923 ns   ``u_regs.ch_en[1]``                -2.121 ns
u_coinc_gate          -2.358 ns   ``u_coinc.local_pending[0]``       -1.695 ns
front-end gates       +5.018 ns   ``u_regs.ch_en[4]``                +4.947 ns
                      or more                                        or more
====================  ==========  =================================  ==========

4 Second stepping
=================

The ECO stage changed 144 cells on r30's routed base, as on r27's. Its
sign-off ended in SIGNOFF OPEN with 22 checks passing, as in r25, with
the base's seven classes open. The shift simulation flushed every chain
of the ECO netlist. ``make -f flow/flow.mk merge_loop`` ran on the ECO's
routed database.

=================================  ===================  ===================  ===================
Figure                             r30 ECO              r25 ECO              r27 ECO
=================================  ===================  ===================  ===================
cells changed                      144                  146                  144
setup, func, ss                    -3.893 ns, 1,686     -4.991 ns, 1,712     -4.510 ns, 1,399
                                   endpoints            endpoints            endpoints
fab_clk setup, ss                  +0.067 ns            --                   -0.138 ns
recovery, func / shift, ss         +0.954 / +1.150 ns   met / -0.068 ns      -0.842 / -1.164 ns
hold, ss / tt / ff                 met / -0.063 /       -0.057 ns at ff      -0.123 / -0.153 /
                                   -0.067 ns                                 -0.135 ns
select loop, pairs / heads / tie   -2.914 / -3.347 /    -2.747 / -3.647 /    -2.959 / -3.110 /
                                   -3.122 ns            -2.890 ns            -3.382 ns
routing shorts                     142,768              143,204              150,975
DRC markers                        175,391              188,819              191,179
antenna                            2,018 nets           2,011 nets           2,113 nets
=================================  ===================  ===================  ===================

The ECO's setup, recovery, worst select-loop figure (-3.347 ns, from
the head flags, against -3.647 ns), shorts and DRC markers are better
than release 1.0's. The select loop from the pair results and from the
tie pointer, hold at ff and the antenna nets (7 more) are worse.

5 Hand-off views
================

``make handoff`` and ``make eco_handoff`` (``NUM_CORES=2``) wrote both
revisions' views from r30's routed databases, each timing model in an
OpenROAD session of its own. The 1,357 ``cell_rise`` values average,
at most:

===================  ======================  ======================
Model                base                    second stepping
===================  ======================  ======================
fast                 2.59 ns, 4.51 ns        2.59 ns, 4.51 ns
slow                 6.93 ns, 12.56 ns       6.93 ns, 12.55 ns
===================  ======================  ======================

r27's views read 6.95 and 18.93 ns at most. The views were not read
back into a top-level timing run.

6 Not run
=========

No repair on the routed wires, antenna repair or second detailed-route
iteration was run, as in r25 and r27. The global route on r30's legal
placement (``4_grt``) was not run. A global route of r27's database
after the tree with 60 congestion iterations in place of 10 was started
to see whether the router's iterations bound the overflow, and stopped
at iteration 38 to free the cores for r30's detailed route; it gave no
figure.
