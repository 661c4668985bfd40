================================
Spetses-TSU integration notes
================================

1 Block
=======

``tsu`` is delivered as one flat hard block in sky130hd with ten
sky130_sram_macros memories inside. Its signals use met1 to met4. The
supply pins (``VDD`` and ``VSS``) are the met5 straps of the block's grid,
which also feed the memories' ``vccd1`` and ``vssd1`` pins. Because met5 is
the kit's top metal, the parent continues these straps from the block's
west and east edges (section 7). The parent must not route signals over
the block on met1 to met4.

2 Pins
======

Signal pins are on met3 along the west and east edges and on met2 along
the north and south edges, and each edge holds its pins in bus order. The
table below groups the ports by edge and counts them as the RTL declares
them. The direction and budget of every port are given in the Spetses-TSU
interface specification, section 1.

=====  =====  ================================================  =====  ====
Edge   Layer  Ports                                             Ports  Bits
=====  =====  ================================================  =====  ====
West   met3   ``smp_data[191:0]``, ``smp_valid``, ``core_clk``  3      194
East   met3   ``ro_data[63:0]``, ``ro_valid``, ``ro_last``,     8      197
              ``ro_ready``, ``link_in_data[63:0]``,
              ``link_in_valid``, ``link_out_data[63:0]``,
              ``link_out_valid``
North  met2   ``nt_sec[39:0]``, ``nt_cyc[27:0]``,               18     179
              ``nt_valid``, ``net_clk``, ``net_rst_n``,
              ``trim_word[19:0]``,
              ``ahb_hsel``, ``ahb_haddr[11:0]``,
              ``ahb_htrans[1:0]``, ``ahb_hwrite``,
              ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
              ``ahb_hready``, ``ahb_hrdata[31:0]``,
              ``ahb_hreadyout``, ``ahb_hresp``, ``fab_clk``,
              ``fab_rst_n``
South  met2   ``core_rst_n``, ``scan_clk``, ``test_mode``,      6      20
              ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
Total                                                           35     590
=====  =====  ================================================  =====  ====

On the west edge the sample bus is placed in groups of 48 bits, each
beside the ring row that its two channels write, with channel 0 at the
north end. ``smp_valid`` and ``core_clk`` sit at the middle of the central
band. The east pins span at least 600 um centred on the band. The north
and south pins lie between the west corner and the west edge of the rings.
No pin is within 20 um of a corner.

3 Clocks and modes
==================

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

Each functional clock drives a domain of its own through a mux in
``u_clkctl``, which passes ``scan_clk`` instead when ``test_mode`` is 1.
``u_clkctl`` also holds each domain's reset release on that domain's clock
and the clock gates of the core domain. The table below gives the units and
ports of each clock.

============  ==============================================  ==========================
Clock         Units                                           Ports
============  ==============================================  ==========================
``core_clk``  ``u_fe`` (a gate per channel), ``u_timebase``,  ``smp_*``, ``ro_*``,
              ``u_merge``, ``u_coinc`` (gated),               ``link_*``, ``trim_word``,
              ``u_readout`` (gated), ``u_regs``, ring SRAMs   ``core_rst_n``
              (front-end gate on port 0, readout gate on
              port 1), header SRAMs (readout gate)
``net_clk``   ``u_netcap``                                    ``nt_*``, ``net_rst_n``
``fab_clk``   ``u_ahb``                                       ``ahb_*``, ``fab_rst_n``
``scan_clk``  every flop, with ``test_mode`` = 1              ``scan_en``, ``scan_in``,
                                                              ``scan_out``
============  ==============================================  ==========================

Signals pass between the domains only at the crossings below. Each
synchronizer is two kit flops (sky130_fd_sc_hd__dfrtp_1, or dfstp_1 for the
bit of ``TB_CTRL.K`` that resets to one). Each side of a handshake clears
its end while it sees the other domain in reset.

==================  ============  ============  ===========================================
Crossing            From          To            Method
==================  ============  ============  ===========================================
AHB request         ``fab_clk``   ``core_clk``  ``req_tgl`` through a synchronizer in
                                                ``u_regs``, with address, write flag and
                                                data held until the acknowledge
AHB acknowledge     ``core_clk``  ``fab_clk``   ``ack_tgl`` through a synchronizer in
                                                ``u_ahb``, with the read data held until
                                                the next request
Network snapshot    ``net_clk``   ``core_clk``  ``snap_tgl`` through a synchronizer in
                                                ``u_timebase``, with the time held for at
                                                least 4 ``net_clk`` cycles (64 ns)
``TB_CTRL.K``       ``core_clk``  ``net_clk``   a synchronizer for each bit, so a change
                                                can read as a mix of bits for a cycle
Reset views         ``net_clk``,  ``core_clk``  a synchronizer for each view in
                    ``fab_clk``                 ``u_clkctl``
Reset views         ``core_clk``  ``net_clk``,  a synchronizer for each view in
                                  ``fab_clk``   ``u_clkctl``
Port resets         port          own domain    asserted asynchronously, released through
                                                a synchronizer
==================  ============  ============  ===========================================

The functional constraints declare no clock group. Each crossing path is
bounded to 12.0 ns with ``set_max_delay -ignore_clock_latency`` and has no
hold check (Spetses-TSU block specification, section 2.5). These paths lie
inside the block and are not part of its timing model (section 9).

The block has two timing modes, which the test inputs select as the table
below gives. ``test_mode`` is static in both.

=========  =============  ==================================  ============================
Mode       ``test_mode``  ``scan_en``                         Clocks
=========  =============  ==================================  ============================
``func``   0              0                                   ``core_clk``, ``net_clk``,
                                                              ``fab_clk``
``shift``  1              input on ``scan_clk``, 8.0 ns       ``scan_clk`` in every domain
=========  =============  ==================================  ============================

In ``shift`` the tester drives and strobes every data port 8.0 ns from
``scan_clk``. With ``scan_en`` at 1 the test enable of the clock gates
keeps every gated clock running.

4 Resets
========

Each reset port is active low and may be asserted at any time and for any
length. It clears its domain at once. Its release passes a two-stage
synchronizer and a hold of 8 cycles, so the internal reset rises at the
10th rising edge of the domain's own clock after the port is released
(Spetses-TSU interface specification, section 2). The hold counts clock
edges, so a domain stays in reset until its clock runs. The other domains
see the internal reset through two registers of their own clock.

The three resets may be released in any order, because every handshake
waits for its view of the other domain. Software must wait for
``FAB_STATUS[0]`` before it accesses core registers. In ``test_mode`` the
port resets act directly, without synchronizer or hold.

The table below gives what a reset of one domain alone does at its own
ports and in the other domains. The full effect inside the domain is given
in the Spetses-TSU interface specification, section 2.

==============  ==============================  ========================================
Reset           Own ports                       Other domains
==============  ==============================  ========================================
``core_rst_n``  ``ro_valid`` and                The AHB slave answers ERROR to every
                ``link_out_valid`` are 0,       core register (0x040 and up) and ends an
                ``trim_word`` returns to        access that waits for the core with
                0x80000 and ``link_in`` is      ERROR. That access is never executed
                ignored.                        later. ``FAB_STATUS[0]`` reads 0, and
                                                the fabric registers still answer. The
                                                network domain holds its snapshot toggle
                                                and the AHB slave its request toggle at
                                                0, so no access is executed again after
                                                the reset.
``net_rst_n``   ``nt_*`` are not captured.      The core domain takes no snapshot. The
                                                timebase runs on at its present
                                                increment, and ``trim_word`` and
                                                ``TB_STATUS.LOCKED`` hold.
``fab_rst_n``   ``ahb_hreadyout`` is 1,         The core domain clears its side of the
                ``ahb_hresp`` and               handshake and executes no access. Core
                ``ahb_hrdata`` are 0.           registers keep their values, and the
                                                data path runs on.
==============  ==============================  ========================================

5 Port timing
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
``trim_word``                 core_clk  output 5.4   5.4 ns to the oscillator
``ahb_*``                     fab_clk   11.0 / 10.0  11.0 ns in, 10.0 ns out
============================  ========  ===========  =========================

Inputs are taken to be driven by sky130_fd_sc_hd__buf_4. The stream and
link outputs are sized for 20 fF and the other outputs for 10 fF.

6 Test
======

With ``test_mode`` = 1 every flop is clocked by ``scan_clk`` and the port
resets act directly. The scan chains run from ``scan_in[7:0]`` to
``scan_out[7:0]`` and are enabled by ``scan_en``. The chains are stitched
after placement. Until then ``scan_out`` is driven low.

7 Power grid
============

The grid carries ``VDD`` and ``VSS``, which join the cells' ``VPWR``,
``VPB``, ``VGND`` and ``VNB`` pins and the SRAMs' ``vccd1`` and ``vssd1``.
The table below gives its layers (width, pitch and offset in um).

=====  ==========  =====  =========  ======  ====================================
Layer  Direction   Width  Pitch      Offset  Use
=====  ==========  =====  =========  ======  ====================================
met1   horizontal  0.48   cell rows          cell rails
met4   vertical    1.60   27.14      13.57   straps, cut at the SRAMs
met5   horizontal  1.60   27.20      13.60   straps and block pins
=====  ==========  =====  =========  ======  ====================================

Vias join met1 to met4 and met4 to met5. The met5 straps run on over the
SRAMs and drop vias onto the met4 sides of their supply rings.

The parent feeds every met5 strap by continuing it from the west and east
edges. The static IR-drop analysis therefore feeds each strap at both of
its ends and nowhere else, which is the worst case for the drop along it.
The table below gives these feed points on the die of 1,879.78 x
2,810.72 um, with the origin at its lower left corner.

=======  ======  ========================  ===================================
Net      Straps  x (um)                    y (um)
=======  ======  ========================  ===================================
``VDD``  102     10.92 and 1,868.64        38.08 to 2,785.28, every 27.20
``VSS``  103     10.92 and 1,869.21        24.48 to 2,798.88, every 27.20
=======  ======  ========================  ===================================

The static drop limit of the block is 3% per rail, and the parent's grid
drop adds to it. Each SRAM is taken to draw 8 mW in that analysis, which
is an estimate until the kit supplies measured power.

8 Hand-off views
================

``make`` writes the views below to ``build/flow/handoff``.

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

The models are not yet of a signed-off layout.

9 Timing model
==============

Each model is written by ``write_timing_model`` in an OpenROAD session of
its own, which reads only that corner's Liberty files, the final database
and its parasitics. With both corners in one session, the fast model would
get the slow corner's clock-to-output delays and hide hold misses at the
top. The session reads ``tsu_func.sdc`` without its ``set_driving_cell``
and ``set_load`` lines, so the ports are characterized with ideal
transitions and no load, and the top applies its own drivers and loads.
Clocks are propagated, so the arcs include the block's clock trees. Both
corners use the same extraction.
In the base's views of run r32 the 1,357 ``cell_rise`` values of the
fast model average 2.62 ns (at most 4.53 ns), against 6.98 ns (at most
12.59 ns) in the slow model, so each model carries its own corner's
delays. The second stepping's views were not written again from r32's ECO, whose sign-off was not run; those in ``build/eco/handoff`` are what ``make -f flow/eco.mk eco_handoff`` writes there. The
models were not read back into a top-level timing run.

The kit gives the SRAMs a typical view only (TT, 1.8 V, 25 C), and both
corners read that view. Every figure that rests on SRAM timing is therefore
an estimate until the kit supplies corner views.

The models hold only the arcs and checks of the ports. They leave out the
following:

* The derates of the SDC (5% on cells and nets, 10% on the SRAMs), which
  ``write_timing_model`` sets aside while it characterizes the block, and
  the clock uncertainty. The top must apply its own on-chip variation and
  uncertainty to the block's arcs.
* Every path that starts and ends inside the block, including the enable
  checks of the clock gates, the crossings of section 3 and the SDC's
  1.0 ns transition limit on the SRAM address and mask pins. These are
  timed only in the block's own sign-off.
* The ``shift`` mode. Both models are of ``func``, with ``test_mode`` and
  ``scan_en`` at 0, so scan timing at the top needs ``tsu.v``,
  ``tsu.spef`` and ``tsu_shift.sdc``.

10 Revisions
============

Two revisions of the block are delivered from the same base layout. They
differ only in the merge unit's order of tied events. The table gives the
difference.

===================  ============================  ====================================
Item                 Base                          Second stepping
===================  ============================  ====================================
tie order            lowest channel first          rotating, starting after the last
                                                   tie winner
state                none                          last tie winner as a seven-bit
                                                   thermometer code
                                                   (``u_merge.tie_ge``), cleared by the
                                                   core reset
made by              ``make``                      ``make -f flow/eco.mk eco`` on the
                                                   routed base
views                ``build/flow/handoff``        ``build/eco/handoff``, written by
                                                   ``make -f flow/eco.mk eco_handoff``
===================  ============================  ====================================

The second stepping's views have the same file names as the base's
(section 8), and ports, pins, clocks, constraints, the macro placement and
the grid are the same in both. The integrator therefore selects a revision
by taking the views from one folder or the other, and nothing else in the
top changes. The second stepping is an ECO of at most 300 cells on the
base's routed database.

The second stepping was applied to the routed base of run r32 with 144
changed cells. Its sign-off, equivalence check included, was not run on
that layout; on r31's, with the same patch, it was equivalent to its
patched RTL. The base's views are written from r32's layout, which is
not signed off, so neither revision is yet fit for integration. In
particular the merge unit's select path misses the period in the base by
2.20 ns, and in the second stepping by 4.26 ns at worst as last measured
on r31's ECO.
