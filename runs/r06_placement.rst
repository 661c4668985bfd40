================================
r06 Placement with timing repair
================================

1 Run
=====

The RTL of commit bb4dee4 was synthesized with the settings of commit
818dd74 (ABC's delay script, no adder map, ``-noabc``) and taken through
detailed placement by the flow's own stages: 92,061 cells (79,190 without
buffers, 17,264 flops), 814,566 um2. The scan netlist (966,683 um2) sets a
core of 1,845.98 x 2,771.68 um at 47.8% utilization. ``repair_design``
(6 threads) took 35 minutes, of which the last quarter of the drivers took
three quarters of the time. ``repair_timing`` ran one bounded pass (10% of
the failing endpoints) in 8 minutes.

2 Result
========

Timing is at the slow corner with ideal clocks, 5% derates and the
specification's uncertainty, in the ``func`` constraints.

==========================  ==========  ==========  ========
Step                        WNS (ns)    TNS (ns)    Hold
==========================  ==========  ==========  ========
after repair_design         -7.626      -704.8      +0.062
after repair_timing         -2.786      -318.2      --
after legalization          -2.988      -203.2      +0.059
==========================  ==========  ==========  ========

``repair_design`` fixed 9,750 slew, 1,627 capacitance and 436 fanout
violations with 12,951 buffers and 10,502 resized cells. The placed cell
area is 60.2% of the free area, against 47.8% for the scan netlist.

The table lists the groups of failing paths after legalization
(``flow/scripts/report_paths.tcl``, 250 failing endpoints).

==============================  =====  ========  =====  =================================
Group                           Paths  Worst ns  Depth  Worst endpoint
==============================  =====  ========  =====  =================================
u_fe to u_readout               11     -2.988    41     u_readout.channel_wcnt[23]
port (ro_ready) to u_regs       38     -2.428    32     CAPTURES and TRUNC counters
u_merge to u_merge              41     -1.919    35     u_merge.out_ev
ring SRAM to u_readout          64     -1.551    21     u_readout.high_word, low_word
u_fe to u_fe                    55     -1.048    37     a front end's baseline
u_merge to u_coinc              24     -0.723    31     u_coinc.local_pending
port to u_ahb                   8      -0.239    22     u_ahb.ahb_hrdata
u_merge to u_regs               4      -0.216    32     a DROP counter
u_coinc to u_regs               1      -0.132    24     u_regs.hdr_lost_pending
u_timebase to u_timebase        1      -0.008    31     u_timebase.jump
==============================  =====  ========  =====  =================================

The net delay is under 0.21 ns on every worst path, but repair_design
drives long wires through chains of repeaters, whose delay counts as cell
delay. The two worst groups had a late strobe merged into a carry chain by
synthesis. Commit 4c354e0 keeps the write count's
successor in a register, so the strobe only selects, and registers the
CAPTURES and TRUNC increments like ACCEPTED and HDR_LOST.

The worst merge path runs from a queue's read pointer through the head
select and the winner's and-or to the output register. Its head select
leaves at 8.02 ns and passes 15 repeaters (4.45 ns) before the register:
the placer has put that queue's slots about 2 mm from the output register,
near its front end. The readout takes the ring's read data through the
channel select before its register, and the SRAM's typical-only view
carries a 10% derate. Neither is changed yet. Keeping the merge in the band
(a region for u_merge) is the next placement step.

::

    u_merge.g_queue[1].rd_ptr[0]/Q        1.153
    head select (buffer tree, muxes)      8.019
    wire2072 ... wire2058 (15 repeaters) 12.464
    u_merge.out_ev[69]/D                 12.784   required 10.864   slack -1.919

The picture shows the legalized placement, north up.

.. image:: r06_layout.png

3 Not checked
=============

The placement target, WNS within 0.6 ns of the 12.0 ns period, is not met.
Hold is shown with ideal clocks and means little before the clock tree.
