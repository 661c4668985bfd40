==================================================
r23 Clean pass with tie cells and balanced clocks
==================================================

1 Run
=====

r23 is ``make signoff RECORD=--record`` in a clean clone with an empty
home folder, from synthesis through the GDS, the whole sign-off of both
revisions and the project's own simulations. It started at f664379. Two
faults in the new hold step of the global-route stage stopped it there,
and the clone was brought to a326d43 and then 94da1c9, which change only
``route_global.tcl``. The stage stamps show that every earlier stage ran
on the same inputs, so make went on from the global route. The flow
differs from r22's 874a7de in four places.

========================  ====================================================
Change                    Reason
========================  ====================================================
tie cell for each load    Synthesis left the 101 constant SRAM pins (web0,
                          wmask0 and the unused din0 bits) on two ``conb_1``
                          nets across the die, 32.06 ns of slew at ss in r22
                          (``floorplan.tcl``).
gated branch balance      The readout's gated registers were clocked 1.2 ns
                          ahead of the ungated ones in r22 and channel 7's
                          1.0 ns ahead, which broke the port skew of
                          ``core_clk`` (``cts.tcl``).
test clock balance        Under ``scan_clk`` the network and fabric trees
                          landed 3.9 ns ahead of the core registers' mean,
                          against a port skew of 1.2 ns in ``shift``
                          (delay cells on the muxes' ``scan_clk`` inputs,
                          ``shift_hold.tcl``).
hold cells on the route   r22 missed hold by 0.140 ns on scan paths into
                          ``u_coinc.local_time``, 0.19 ns worse than the
                          tree stage had estimated (``route_global.tcl``).
========================  ====================================================

The run used 7 threads for every stage and 14 for the detailed route. It
also placed on 7 threads, where r20 and r22 placed on 4, so its placement
is a new one.

2 Faults on the way
===================

``repair_timing -hold`` on the global route's parasitics, in incremental
routing, had not ended its first pass after 20 minutes on r22's route
(``repair_design`` the same after 25 minutes). The stage therefore puts
one dlygate4sd1_1 ahead of each endpoint that misses the hold margin.
``insert_buffer`` stopped in its own legalization there::

    Signal 8 received
     2# dpl::Opendp::pointOffMacro(dpl::Node const&)
     3# dpl::Opendp::legalCellPos(odb::dbInst*)
     4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*)

so the cells are made in the database and legalized with the rest. The
first start of r23 then spent 16 minutes in ``global_route
-end_incremental``. That call keeps neither ``-allow_congestion`` nor the
ten congestion iterations of the first route, so it ran the default 50
and would have stopped with GRT-0232 on the overflowing route. It was
stopped, and the call now passes both.

3 Placement, tree and route
===========================

The table follows the flow's own reports at ss in the flow constraints.

===================================  ==================  ==================
Step                                 r22 (r20's stages)  r23
===================================  ==================  ==================
legal placement, WNS / TNS           -0.120 / --         -0.569 / -1.392 ns
after the tree and repair, WNS       -1.799 ns           -0.926 ns
shift hold buffers                   613 (r18)           202
global route overflow                205,550             197,209
hold misses on the global route      not repaired        126, one cell each
===================================  ==================  ==================

The balance step put one to three buffers ahead of five of the ten clock
gates (channel 7 took three). The readout branch was already late in this
tree. The two test clock muxes took five and four delay cells, which moved
their branches from 3.52 and 4.10 ns to 7.69 and 7.43 ns against a core
mean of 7.43 ns.

The global route after the tree overflowed by 197,209 (r22: 205,550).
After it, 126 endpoints missed the hold margin on its parasitics and got
one delay cell each, with none left for want of setup slack. The detailed
router's first iteration took 37 min 30 s on 14 threads and left 874,863
violations (r22: 839,191).

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            368723        317352           86.07%             9 /  2 / 36248
    met2            430665        474712          110.23%             2 / 10 / 100156
    met3            457836        328450           71.74%             7 /  2 / 18346
    met4            289492        259678           89.70%             1 /  6 / 42459
    Total          1546716       1380192           89.23%            19 / 20 / 197209

4 Sign-off
==========

The base's whole sign-off ended in SIGNOFF OPEN with 21 checks passing
(``lock`` reads the shared limits beside the checkout and is not
applicable in a clone elsewhere, and ``record`` is not applicable in a
run that records). The table compares it with r22.

=================================  ==========================  ==========================
Figure                             r22                         r23
=================================  ==========================  ==========================
setup, func, ss                    -6.206 ns, 1,217 endpoints  -5.484 ns, 1,750 endpoints
worst setup path                   merge output into           AHB address into the read
                                   ``local_pending``           data
hold, func, ss / ff                -0.140 / -0.089 ns          met / -0.013 ns (4)
hold, shift, ss / ff               -0.140 ns / --              met / -0.015 ns (7)
recovery, shift, ss                met                         -0.156 ns, 29 endpoints
port skew, core_clk, ss / tt       1.224 / 0.678 ns            1.274 / 0.707 ns
port registers over, tt            109 of 428                  2 of 428
port skew, scan_clk, ss            3.907 ns                    1.281 ns (tt, ff met)
clock pin slew, tt                 788 ps                      691 ps
worst slew, ss                     32.06 ns (SRAM tie pins)    12.34 ns
slew faults, ss                    4,352 pins                  5,135 pins
antenna                            1,847 nets                  2,016 nets
routing shorts                     134,590                     124,907
DRC markers (KLayout deck)         197,482 in 23 rules         171,967 in 21 rules
LVS shorts                         3,266                       2,875
static IR drop, VDD                0.34%                       0.34%
cell area                          1,261,151 um2               1,259,793 um2
=================================  ==========================  ==========================

The tie cells removed the SRAM pins' 32 ns slew. The test clock balance
took the port skew of ``scan_clk`` from 3.907 to 1.281 ns at ss and met
it at tt and ff. The hold cells on the global route removed every hold
miss at ss, and 4 and 7 small misses at ff are left after extraction.
The gate balance did not bring the port skew of ``core_clk`` under its
limit. Its earliest port registers are channel 5's, at 4.21 ns against a
mean of 5.48 ns, although that branch was within 0.15 ns of the register
tree's mean at the tree stage.

The test clock balance also has a cost. With the fabric tree at the core
mean under ``scan_clk``, the shift hold stage found hold misses on the AHB
inputs, whose minimum input delay in ``shift`` is 0, and put two
dlygate4sd3_1 cells (2.6 ns at ss) on the AHB address path. That path is
the worst functional one now, at -5.484 ns (r22's flow report: -0.220 ns).
The flow's own report on the extracted layout gives WNS -4.965 ns, TNS
-1,400.5 ns and hold -0.022 ns. ``scripts/reset_sim.sh`` passed on the
final netlist and ``scripts/scan_shift.sh`` flushed all eight chains.

The merge loop on the routed base (``make -f flow/flow.mk merge_loop``)
holds -1.580 ns from the pair results and -1.778 ns from the head flags,
against the 1.6 ns reserve of finding R8.

5 Second stepping
=================

``make signoff`` ran the ECO beside the base's sign-off. It changed 146
cells (``eco_count.py``, limit 300), and its sign-off ended in SIGNOFF
FAIL with 22 checks passing: the base's seven open classes and
``record``, which failed only because nothing fails under the pending row
``tsu_eco:record`` any more. That row is removed, since the run wrote the
second stepping's figures to ``runs/signoff.csv``. Its worst setup path
is the base's (-5.489 ns), and the shift simulation flushed every chain
of the ECO netlist.

6 Not run
=========

Antenna repair, ``repair_design`` and setup repair on the routed wires,
and further detailed-route iterations were not run, because the global
route still overflows. The release runs (``--release``) were not repeated
on r23.
