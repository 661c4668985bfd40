=====================================================
r24 Test clock lead, met5 trial and nets across rows
=====================================================

1 Run
=====

r24 is ``make signoff RECORD=--record`` in a clean clone, from
synthesis through the GDS, the sign-off of both
revisions and the project's own simulations. It started at 66d5a97 and
was brought to a398ad9 before the tree stage began. That commit changes
only ``shift_hold.tcl`` and ``clock_balance.tcl``, so every stage before
the tree ran on r23's inputs. The run used 7 threads for every stage and
14 for the detailed route, as r23 did.

=======================  =====================================================
Change                   Reason
=======================  =====================================================
test clock lead          r23 moved the network and fabric trees to the core
                         registers' mean under ``scan_clk``. The AHB inputs,
                         whose minimum input delay in ``shift`` counts from
                         that mean, then missed hold, and the shift hold
                         stage put two dlygate4sd3_1 (2.6 ns at ss) on the
                         AHB address. The two branches now stop 0.3 to 0.9 ns
                         ahead of the mean, inside the 1.2 ns of port skew
                         that ``shift`` allows (``shift_hold.tcl``).
no overshoot             A delay cell is added only while the last cell's
                         step keeps the branch within the tolerance past its
                         target (``delay_branch`` in ``clock_balance.tcl``).
=======================  =====================================================

2 Placement, tree and route
===========================

The legal placement repeats r23's (WNS -0.569 ns, TNS -1.392 ns in the
flow constraints), and so does the tree with its repair (-0.926 ns). The
gate balance put one buffer ahead of five gates and three ahead of
channel 7's, as in r23. The test clock balance gave::

    u_clkctl.g_domain[1].u_clk_mux.u_mux/A1   154 registers  3.524 ->  6.851 ns (target 6.831), 4 buffers
    u_clkctl.g_domain[2].u_clk_mux.u_mux/A1   127 registers  4.099 ->  6.599 ns (target 6.831), 3 buffers

against a core mean of 7.431 ns, and the shift hold stage put 211 hold
buffers (r23: 202), none of them on the AHB inputs. The global route
after the tree overflowed by 197,058 (r23: 197,209), 88 endpoints got one
hold delay cell each, and the detailed router's first iteration left
874,843 violations (r23: 874,863). On the global route the AHB read path
has -1.160 ns in the flow constraints; the flow's final report gives WNS
-4.402 ns, TNS -1,275.0 ns and hold -0.074 ns.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            368723        316369           85.80%            10 /  2 / 36382
    met2            430665        475678          110.45%             2 /  9 / 101056
    met3            457836        328609           71.77%             7 /  1 / 18271
    met4            289492        258640           89.34%             1 /  5 / 41349
    Total          1546716       1379296           89.18%            20 / 17 / 197058

3 Signals on met5
=================

The pending row ``route_overflow`` named signal routing on met5 as one
way out. The global placement of r24 (3_1_gpl.odb, the same file with
either setting) was routed globally twice with the flow's adjustments and
ten congestion iterations (``make -f flow/flow.mk gpl_grt``, 4 threads
for met1 to met4 and 7 with ``MAX_ROUTING_LAYER=met5``).

========  ======  ======  ======  ======  ======  ========
Layers    met1    met2    met3    met4    met5    Overflow
========  ======  ======  ======  ======  ======  ========
1 to 4    84.5%   103.2%  73.3%   79.1%   --      162,825
1 to 5    77.5%   93.6%   73.8%   89.6%   50.0%   145,510
========  ======  ======  ======  ======  ======  ========

met5 took 37,469 of demand and cut the overflow by 11%, far from a clean
route. The specification keeps signals on met1 to met4 (section 8), as
the limit ``top_layer`` does, so the flow stays on met4.

4 Nets across the macro rows by unit
====================================

``cut_units.tcl`` (``make -f flow/flow.mk cuts``) sorts the nets across
each macro row of r24's legal placement by the units of their driver and
loads, with the units that the regions use. It stops on a database with
unplaced cells (seen on 2_1_floorplan.odb). The table gives the nets
whose driver and loads all lie in one unit.

===================  =====  ======  =====  =====  ========  =======  ===========
Row (y, um)          Nets   merge   coinc  regs   timebase  readout  front ends
===================  =====  ======  =====  =====  ========  =======  ===========
south outer (297)    1,041  183     224    2      0         0        575
south inner (793)    1,429  770     214    70     0         69       236
header (1,403)       1,965  495     496    360    29        175      107
north inner (2,015)  1,496  250     164    305    237       77       174
north outer (2,512)  1,041  268     135    102    143       5        209
===================  =====  ======  =====  =====  ========  =======  ===========

79% of the nets across the south inner row and the header row, and 69%
across the north inner row, are internal to one of the band's units.
Nets between units, such as the front ends' events into the merge, are a
few dozen. The band's units hold 77% of the cell area (record r20), and
the placer spreads them over the west strip and across the rows, so their
own wiring crosses the rows.

The flops of the same database, grouped by register name, show where the
merge's area lies. Its queues hold 5,376 flops (208,545 um2 of flop area,
a third of the 623,293 um2 of all 17,492 flops), because each queued
event carries its 120 bits of time (``merged_t``); its transport registers
``t2_ev`` and ``t1_tb`` hold 1,344 and 960 more. Sharing the time of the
events of one cycle among the channels would shrink the band's largest
unit, but it changes the RTL, which was not done here.

5 Sign-off
==========

The base's first sign-off in ``make signoff`` was stopped by the
machine's memory limit after 25 minutes (the kernel ended it while a
release run and the ECO's detailed route shared the machine), before its
drc, lvs and routing checks. It was run again alone on the same build
with ``--record`` and ended in SIGNOFF OPEN with 21 checks passing
(``lock`` is not applicable in a clone outside the checkout, ``record``
not in a run that records). Its figures equal those of the release run
below, but for the RTL simulation time. The table compares it with r23.

=================================  ==========================  ==========================
Figure                             r23                         r24
=================================  ==========================  ==========================
setup, func, ss                    -5.484 ns, 1,750 endpoints  -4.786 ns, 1,751 endpoints
worst setup path                   AHB address into the read   timebase delay line into
                                   data                        the merge's ``t1_tb``
AHB read path (fab_clk), ss        -5.484 ns                   -1.467 ns
hold, func, ss / ff                met / -0.013 ns (4)         met / -0.064 ns (33)
hold, shift, ss / tt / ff          met / met / -0.015 ns (7)   -0.016 / -0.064 / -0.064 ns
output setup, shift, ss            -0.771 ns (scan_out[0])     +18.965 ns
recovery, shift, ss                -0.156 ns, 29 endpoints     +0.107 ns
port skew, core_clk, ss / tt       1.274 / 0.707 ns            1.139 / 0.628 ns
port registers over, ss            79 of 428                   40 of 428
port skew, scan_clk, ss            1.281 ns                    met
clock pin slew, tt                 691 ps                      699 ps
gating check, u_ro_gate, ss        -2.782 ns                   -2.725 ns
slew faults, ss                    5,135 pins                  4,973 pins
antenna                            2,016 nets                  1,977 nets
routing shorts                     124,907                     122,210
DRC markers (KLayout deck)         171,967 in 21 rules         184,232 in 23 rules
LVS shorts                         2,875                       2,975
static IR drop, VDD                0.34%                       0.34%
cell area                          1,259,793 um2               1,259,530 um2
merge loop, pair results / heads   -1.580 / -1.778 ns          -1.657 / -1.959 ns
=================================  ==========================  ==========================

The lead of the test clock branches did what it was for. The shift hold
stage put no cell on the AHB inputs, the fabric read path came back from
-5.484 to -1.467 ns, and the port skew of ``scan_clk`` now passes at every
corner. The output setup miss into ``scan_out[0]`` and the shift recovery
miss of r23 are gone. The hold misses moved: 33 scan paths from the
readout's ``held_h1`` into the coincidence unit's accept slots miss by up
to 64 ps at ff, and one sample input misses by 16 ps at ss in shift. The
flow's report after the hold cells of the global route read +0.045 ns of
hold in the flow constraints, so the detailed route's detours and the
extraction add these misses. The worst setup path is now the timebase's delay line into the
merge's transport register, -4.786 ns, whose driver also breaks the
capacitance limit (828.8 fF), a net that the overflowing route lays
across the die. The gating check at ``u_ro_gate`` is -2.725 ns and at
``u_coinc_gate`` -0.282 ns, read with sign-off's parasitics at ss in
``func`` in a session of its own.

``scripts/reset_sim.sh`` passed on the final netlist and
``scripts/scan_shift.sh`` flushed all eight chains (2,186 and 2,187 flops).

6 Second stepping
=================

``make signoff`` ran the ECO beside the base's sign-off. It changed 146
cells, 7 of them flops (``eco_count.py``, limit 300), and its sign-off
ended in SIGNOFF OPEN with 22 checks passing: equiv, rtl, frozen, bench
and the others pass, and the base's seven classes stay open. Its worst
setup path is the base's (-4.991 ns). The select loop on the ECO's route
(``make -f flow/flow.mk merge_loop`` on 6_eco.odb) reads -2.747 ns from
the pair results, -3.647 ns from the head flags and -2.890 ns from the
tie pointer. Its shift mode misses recovery by 0.068 ns from
``core_rst_n`` on 14 endpoints, which the base meets. The shift
simulation flushed every chain of the ECO netlist.

7 Release runs and hand-off views
=================================

``signoff run signoff/tsu.toml --release`` on r24's base ran while the
base's first sign-off and the ECO stage were running, and ended in
SIGNOFF FAIL with 21 checks passing: routing, antenna, drc, lvs, slack,
clocks and electrical fail as in the base's sign-off, and record failed
because ``runs/signoff.csv`` still held r23's figures (setup -4.786 ns
against a recorded -5.484 ns). The same run on the second
stepping, after its sign-off had recorded its figures, ended in SIGNOFF
FAIL with 23 checks passing, on the same seven classes.

``make handoff`` and ``make eco_handoff`` (the two targets of ``make``,
run on 4 threads) wrote the views of both revisions from r24's
databases: GDS, abstract LEF, Liberty at the slow and fast corners,
netlist, SPEF and the two mode SDCs of each. They were not read back;
every file of both folders is non-empty.

8 Not run
=========

Antenna repair, ``repair_design`` and setup repair on the routed wires
and further detailed-route iterations were not run, because the global
route still overflows. No RTL change was made.
