================================
Spetses-TSU integration notes
================================

1 Block
=======

``tsu`` is delivered as one flat hard block in sky130hd with ten
sky130_sram_macros memories inside. Its signals use met1 to met4. The
supply pins (``VDD`` and ``VSS``) are the met5 straps of the block's grid,
which also feed the memories' ``vccd1`` and ``vssd1`` pins. The parent must
connect the met5 straps from above and must not route signals over the
block on met1 to met4.

2 Clocks and resets
===================

The three functional clocks are mutually asynchronous and need no phase
relation. The table below gives what the parent must provide.

==============  =======  ===================================================
Port            Period   Notes
==============  =======  ===================================================
``core_clk``    12.0 ns  half the converter sample clock, on the west edge
``net_clk``     16.0 ns  from the timing receiver
``fab_clk``     20.0 ns  AHB-Lite fabric clock
``scan_clk``    40.0 ns  used only with ``test_mode`` = 1
==============  =======  ===================================================

Each reset port may be asserted at any time and for any length. The block
holds each domain in reset for at least 10 cycles of its clock after the
port is released, so software must wait for ``FAB_STATUS[0]`` before it
accesses core registers. An access to a core register while the core
domain is in reset ends in an AHB ERROR and has no effect.

3 Port timing
=============

The budgets below count from the mean clock arrival at the block's
registers and are met inside the block. The parent owns the remainder of
each cycle.

============================  ========  ===========  =========================
Ports                         Clock     Budget       Parent's share
============================  ========  ===========  =========================
``smp_data``, ``smp_valid``   core_clk  input 4.8    4.8 ns of the 12.0 ns
``ro_*``, ``link_*``          core_clk  6.0 each     6.0 ns each way
``nt_*``                      net_clk   input 8.0    8.0 ns of 16.0 ns
``trim_word``                 core_clk  output 5.4   6.6 ns to the oscillator
``ahb_*``                     fab_clk   11.0 / 10.0  11.0 ns in, 10.0 ns out
============================  ========  ===========  =========================

Inputs are taken to be driven by sky130_fd_sc_hd__buf_4. The stream and
link outputs are sized for 20 fF and the other outputs for 10 fF.

4 Test
======

With ``test_mode`` = 1 every flop is clocked by ``scan_clk`` and the port
resets act directly. The scan chains run from ``scan_in[7:0]`` to
``scan_out[7:0]`` and are enabled by ``scan_en``. The chains are stitched
after placement. Until then ``scan_out`` is driven low.

5 Memories and power
====================

The memories have typical timing views only. Their timing carries a 10%
derate, and each is taken to draw 8 mW in the static IR-drop analysis.
Both figures are estimates until the kit supplies corner views and
measured power. The static drop limit of the block is 3% per rail, and
the parent's grid drop adds to it.

6 Hand-off views
================

``make`` writes the views below to ``build/flow/handoff``. The timing
models are written one corner a session from the functional constraints
without port drive and load, so the top applies its own drivers and loads.

==================  =========================================================
File                Content
==================  =========================================================
``tsu.gds``         layout with the SRAM and standard-cell layouts merged
``tsu.lef``         abstract with pins on met2 and met3, used layers obstructed
``tsu_slow.lib``    timing model at ss, 1.60 V, 100 C
``tsu_fast.lib``    timing model at ff, 1.95 V, -40 C
``tsu.v``           final netlist without fillers and taps
``tsu.spef``        parasitics of the final layout, one extraction corner
``tsu_func.sdc``    functional mode constraints
``tsu_shift.sdc``   scan shift mode constraints
==================  =========================================================

The SRAMs have typical views only, so both timing models carry their
derated typical delays. The models are not yet of a signed-off layout.

7 Revisions
===========

Two revisions of the block are delivered from the same base layout. They
differ only in the merge unit's order of tied events. The table gives the
difference.

===================  ============================  ==============================
Item                 Base                          Second stepping
===================  ============================  ==============================
tie order            lowest channel first          rotating, starting after the
                                                   last tied winner
state                none                          3-bit pointer, cleared by the
                                                   core reset
made by              ``make``                      ``make eco`` on the routed base
views                ``build/flow/handoff``        GDS, DEF and netlist in
                                                   ``build/eco/results``, no
                                                   timing model or abstract yet
===================  ============================  ==============================

Ports, pins, clocks, constraints, the macro placement and the grid are the
same in both, so the integrator selects a revision by taking its GDS,
netlist and timing models, and nothing else in the top changes. The
second stepping is an ECO of at most 300 cells on the base's routed
database. It has been applied to a placed base only (run r21), where its
select path missed the period by 2.49 ns, so no view of it is yet fit for
integration.
