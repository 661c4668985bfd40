==================================
r17 First pass to GDS and sign-off
==================================

1 Run
=====

The placement of r16 (commit 0ffcbaa) was taken on with the stages of
commit e46e401, whose scripts and settings up to the GDS equal those of
0ffcbaa: scan stitching, the clock trees with setup and hold repair, a
global route, the detailed route, fillers and extraction, and the GDS. The
stage stamps of r16 matched, so no placement stage ran again. Four
settings were given on the make command line so that the pass would reach
the GDS in one working day:

========================  =====  ===========================================
Setting                   Value  Effect
========================  =====  ===========================================
``GRT_REPAIR``            0      no repair on the global route's wires
``GRT_ANTENNA``           0      no antenna repair after the global route
``DROUTE_END_ITER``       1      the detailed route stops after iteration 1
``DROUTE_ANTENNA_ROUND``  0      no antenna round after the detailed route
========================  =====  ===========================================

Every stage used 7 threads and the detailed route 12 (``ROUTE_CORES``).

2 Scan and clock trees
======================

The stitching formed eight chains of 2,186 and 2,187 flops, with two
lockup latches in chain 0, the only chain that passes from one clock tree
to another.

::

    lockup                chain from       to         launching_flop
    scan_lockup_0_1           0 fab_clk    net_clk    u_ahb.req_wdata[22]$_DFFE_PP_
    scan_lockup_0_2           0 net_clk    core_clk   u_netcap.k_meta[1]$_DFF_PN0_

``scripts/scan_shift.sh`` flushed all eight chains of the stitched netlist
(``PASS chain 0: 2186 flops, 66 bits compared, 0 wrong`` and likewise for
the others, 557 s of simulation).

The tree builder again put the ten clock gates on a tree of their own, and
the 12,955 register sinks of ``core_mclk_regs`` on another with 804 leaf
buffers. The register that drives a front end's gate enable is clocked at
5.44 ns and the gate at 1.13 ns, so the enables lose 4.63 ns.

The table gives the timing of the tree stage in the flow constraints, at
the slow corner with placement parasitics.

=======================================  ==========  ==========  ==========
Point                                    WNS (ns)    TNS (ns)    Hold (ns)
=======================================  ==========  ==========  ==========
tree built, before repair                -3.248      -192.1      -2.032
after setup and hold repair              -0.926      -46.9       -0.300
after repair, lockup paths left out      -0.834      -46.4       -0.004
=======================================  ==========  ==========  ==========

Setup repair removed 44 buffers, resized 517 cells and inserted 119, and
hold repair inserted 1,065 buffers for 1,140 endpoints. The worst setup
path after repair in the flow constraints (-0.927 ns, into
``u_netcap.time_sec[0]``) and the worst hold path (-0.300 ns, into
``g_ch[1].u_fe.base[2]``) both start at a lockup latch and end on a scan
input. The flow constraints time them between two functional clocks, which
never clock them: in the shift mode the same hold path has +18.737 ns
(on r15's trial tC). With those paths left out, the worst setup paths are
the coincidence unit's pending and accepted bits (-0.834 ns), the register
file's read data (-0.753 ns) and a front end's baseline (-0.662 ns).

3 Route
=======

The global route after the tree overflowed by 194,265, with met2 at
112.1% of its derated capacity, and 12.70 m of wire.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            370655        311655           84.08%             8 /  2 / 30654
    met2            430264        482294          112.09%             2 / 10 / 108036
    met3            459351        328216           71.45%             6 /  1 / 15264
    met4            289516        254768           88.00%             1 /  5 / 40311
    Total          1549786       1376933           88.85%            17 / 18 / 194265

With wire parasitics from the global route, the flow's timing was
-4.742 ns (TNS -770.7 ns) for setup and -0.386 ns for hold.

The detailed route ran pin access and two iterations, 0 and 1, since the
router counts ``-droute_end_iter`` from iteration 0 and stops after the
given one. It took 2 hours 51 minutes on 12 threads (9.5 GB at most). The
first iteration left 838,240 violations and the second 460,764, most of
them shorts on every layer.

::

    [INFO DRT-0199]   Number of violations = 460764.
    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing        102      0    431      0    232      0    137      0
    Metal Spacing        0  21972      0  16535      0  12038      0  11358
    Min Hole             0     27      0      5      0      0      0      0
    NS Metal             0     12      0     10      0      0      0      0
    Recheck              0     11      0     42      0     89      0     45
    Short                0 103647    592 116499    747 108603   1957  65673

The routed wire is 9.74 m (met1 2.63 m, met2 3.47 m, met3 2.12 m, met4
1.53 m) with 1,195,922 vias. The router's antenna check found 1,836 nets
and 2,370 pins over the limit, with no antenna repair in this pass.

4 Sign-off
==========

The sign-off command ran on r17's final database and GDS (``-D
results=`` the run's folder) in five groups at once, each with ``--only``
and a folder of its own: function and project, logic, layout, decks, and
timing, with the configuration and constraints of 78cd379. Checks that
failed for a fault of the configuration or the testbench were run again
after the fix, as the last column says: structure (x1) and crossings (x2)
with the entries of a66ce6d, gatesim, power and ir with the testbench of
4e8479c, sdc and exceptions (x3) with the constraints of 21ba218, and the
project checks alone. The table gives every check. The
first group was stopped before its mutants finished; the mutants passed in
CI on the same RTL and testbench.

============  ======  ==========================================================  ========
Check         Result  Figure                                                      Run
============  ======  ==========================================================  ========
slack         fail    func at ss: setup -4.394 ns, 1,197 of 43,887 endpoints,     timing
                      TNS -1,372 ns; func hold -0.866 ns (ss) and -0.558 ns
                      (ff) on scan_lockup_0_2's scan path, 22 endpoints at tt
                      and 30 at ff; shift: hold -3.959 ns at ss on 205
                      crossing endpoints captured on scan_clk, output hold
                      -2.447 ns on ahb_hrdata
clocks        fail    port skew of core_clk 1.142 ns at ss (limit 0.5), of        timing
                      scan_clk 4.353 ns in shift (limit 1.2); clock pin slew
                      1,376.5 ps at tt on 147 pins (limit 150 ps)
electrical    fail    at ss 5,343 pins over the slew limit (SRAM mask pins 22.15  timing
                      ns) and 167 over the capacitance limit
corners       pass    every mode at ss, tt and ff                                 timing
parasitics    pass    every loaded net extracted                                  timing
sdc           pass    periods, uncertainty, derates and port budgets              timing
constrained   pass    no unconstrained endpoint                                   timing
exceptions    pass    21 exceptions with reasons, matching real paths, with the   x3
                      lockup latches' false path of 21ba218 (the first run read
                      two of 20 without a reason)
routing       fail    94,456 shorts and 55,567 rule violations, no opens,         layout
                      nothing above met4
antenna       fail    1,836 nets over the ratio, with no antenna repair           layout
placement     pass    legal, with taps; 119,896 cells                             layout
grid          pass    every supply pin on a net in one piece                      layout
macros        pass    inside the die, on the grid, views agree                    layout
power         pass    270 mW at tt on the workload (SRAMs 117 mW from the 8 mW    power
                      estimate each and Liberty)
ir            pass    0.06% on VDD and VSS, with every met5 pin an ideal supply   power
lvs           fail    3,056 shorts; wires touch the SRAMs' inner met1 at 272,013  decks
                      and 110,071 points
drc           open    not finished: the kit's KLayout deck had reached line 622   decks
                      of 912 after 58 minutes
size          pass    98,417 synthesized cells, at most 108,000                   logic
equiv         pass    final netlist equal to the synthesized one                  logic
rtl           pass    final netlist matches the RTL                               logic
structure     pass    after 29 unread inputs were listed with a reason            x1
crossings     fail    11 of 12 items once the crossings were listed: the first    x2
                      stage of TB_CTRL.K's synchronizer also launches scan chain
                      0
bench         pass    12 runs on the RTL                                          function
coverage      pass    lines 99.4%, branches 97.5%                                 function
gatesim       pass    every run on the synthesized and final netlists from three  gatesim
                      random starts and all ones, with the testbench of 4e8479c
goals         pass    1.0 events a cycle, 10 cycles from sample to merge          project
record        fail    no row in runs/signoff.csv                                  project
============  ======  ==========================================================  ========

The worst setup paths at ss in func are a front end's baseline adder
(``g_ch[6].u_fe.base[4]`` to ``base[18]``, -4.394 ns), the merge output into
the coincidence unit's pending bits (-3.662 ns), the AHB address into the
read data (-1.711 ns) and the lockup latch's scan path into the network
capture (-1.411 ns). At the tree stage the first two had -0.662 and
-0.834 ns with placement parasitics. The route's detours and shorts, and
the missing repair on the routed wires, account for the difference.

The project's own checks on the final netlist and database passed:
``scripts/scan_shift.sh --netlist`` flushed all eight chains,
``scripts/reset_sim.sh`` found every control output known after reset, and
``scripts/check_floorplan.tcl`` passed at 48.1% utilization (scan netlist
1,007,840 um2 over 2,096,893 um2 of core less macros and halos; 60.4%
placed), with all 8 chains of 2,186 and 2,187 flops. The last needed two
fixes first: its chain walk followed the wrong repair buffer (it stopped
after 3 to 1,348 flops), and its layer check called a method that this
OpenROAD lacks. On bad inputs it fails as it should: a chain with one scan
input disconnected stops after 281 flops, and with met3 as the top layer
14,840 nets are reported above it.

The picture shows the final layout (north up).

.. image:: r17_layout.png

5 Outline and cells
===================

The die is 1,881.16 x 2,813.44 um and the core 1,861.16 x 2,793.44 um.
The utilization as the specification defines it (standard cells of the
scan netlist over the core less the macros and their 20 um halos) is
48.1%, measured by ``scripts/check_floorplan.tcl`` on the final database.
After the tree and its repair, 119,896 cells are placed (taps and fillers
left out) with a cell area of 1,267,523 um2. The later stages of this pass
added none.

5 Not run
=========

The pass skipped repair on the routed wires, antenna repair and every
detailed-route iteration after the second, so its timing, electrical and
antenna figures and its DRC count measure that pass, not what the flow
can reach. The hand-off views were written from this database
(``make handoff``), but they are of an unsigned layout.

RTL freeze was not declared. The crossings check calls for one RTL change:
TB_CTRL.K must cross through the synchronizer wrapper, so that the
stitcher's rule keeps chain ends off its first stage. That change, and a
layout pass with repair and antenna repair on its netlist, are the next
work.
