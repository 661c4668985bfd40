====================================
r08 Placement with the strobes moved
====================================

1 Run
=====

The RTL of commit 4c354e0 (the write count's successor kept in a register,
and the CAPTURES and TRUNC increments registered) was taken through
detailed placement with the settings and scripts of r06: 92,025 cells
(79,259 without buffers, 17,458 flops), 819,938 um2, a core of
1,848.74 x 2,774.40 um at 47.9% utilization. ``repair_design`` took 33
minutes and ``repair_timing`` one bounded pass.

2 Result
========

The table compares the placement with that of r06. Timing is at the slow
corner with ideal clocks.

======================  =========  =========  ==========  =========
Run                     WNS (ns)   TNS (ns)   Failing     Hold
======================  =========  =========  ==========  =========
r06, bb4dee4            -2.988     -203.2     250         +0.059
r08, 4c354e0            -2.380     -268.9     386         +0.069
======================  =========  =========  ==========  =========

The two groups that the commit aimed at are gone from the top of the
list. The worst groups are now these.

==============================  =====  ========  =====  =================================
Group                           Paths  Worst ns  Depth  Worst endpoint
==============================  =====  ========  =====  =================================
ring SRAM to u_readout          64     -2.380    27     u_readout.high_word[31]
u_fe to u_fe                    122    -2.349    44     g_ch[0].u_fe.e2_denom[10]
u_timebase to u_timebase        103    -1.460    29     u_timebase.jump
port to u_fe                    8      -1.395    17     g_ch[2].u_fe.e1_sum[11]
u_coinc to u_regs               2      -1.247    31     u_regs.hdr_lost_pending
u_merge to u_merge              38     -1.112    31     u_merge.t2_ev[69]
u_regs to u_regs                4      -0.888    29     u_regs.ack_rdata[31]
u_merge to u_coinc              24     -0.772    38     u_coinc.local_pending[5]
u_readout to ring SRAM          2      -0.765    29     g_ch[7].u_ring.u_sram/csb1
u_merge to u_regs               3      -0.703    37     u_regs.accept_pending_bits[0]
port to u_ahb                   16     -0.624    27     u_ahb.req_addr[7] (enable)
==============================  =====  ========  =====  =================================

The placement moved with the netlist, so the TNS rose although the WNS
fell. The front end's fine-time operands (the crossing pair's difference
behind the baseline subtract, 44 levels) and the ring read data through
the readout's channel select lead. Synthesis merged the write strobe into
the new successor register's increment as well (-1.558 ns inside a front
end).

3 Outline, utilization and scan
===============================

The placed database was then stitched by ``scan_stitch.tcl`` and measured
by ``scripts/check_floorplan.tcl``. The table gives the figures.

=========================================  ==================================
Quantity                                   Value
=========================================  ==================================
Die                                        1,868.74 x 2,794.40 um
Core                                       1,848.28 x 2,771.68 um
Utilization, scan netlist (plan's terms)   48.0% (973,977 over 2,027,041 um2)
Placed density after repair                60.1%
Placed cells, taps aside                   107,504 (1,218,195 um2)
Well taps                                  26,575
Scan chains                                8, of 2,182 and 2,183 flops
Lockup latches                             2 (chain 0: fab to net, net to core)
=========================================  ==================================

The floorplan check passed every item (utilization, macros, pins, layers,
scan flops and all eight chains from ``scan_in`` to ``scan_out``).
``scripts/scan_shift.sh`` flushed all eight chains of this netlist
(compile 10 s, simulation 237 s), 65 or 66 bits compared per chain, none
wrong. With one scan input tied low by ``tests/cases/bad_scan.sed`` the
same run reported ``FAIL chain 0: 2182 flops, 66 bits compared, 31 wrong``
and exited with 1.

4 Not checked
=============

The placement target (WNS within 0.6 ns of the period) is not met. No
clock tree or route was run on this placement.
