=================================
Spetses-TSU block specification
=================================

1 Design
========

Spetses-TSU is the trigger timestamper of an eight-channel detector
digitizer. Each channel front end receives two 12-bit converter samples per
core cycle, removes a running baseline, detects threshold crossings,
interpolates a 4-bit fine time and keeps the last 512 cycles of samples in a
pretrigger ring. A timebase disciplined to White Rabbit network time stamps
every crossing. A merge unit emits the events of all channels in time order
at up to one event per cycle. A coincidence unit compares recent local events
with the primitives of other boards, and accepted captures are read out of
the rings onto a 64-bit stream. Configuration and counters sit behind
AHB-Lite.

The block is one flat level, ``tsu``, in sky130hd. Synthesis runs in
OpenROAD-flow-scripts, and the project's own Tcl stages take the netlist from
floorplan to GDS. The second stepping of the merge (rotating tie priority) is
a functional ECO on the routed base database, signed off as ``tsu_eco``.

The behaviour at the ports and registers is specified in the interface
specification. This document gives the structure, clocking, floorplan and
the sizes and margins derived from them.

2 Clocking, resets and modes
============================

2.1 Clocks
----------

All clocks enter at ports and are mutually asynchronous. The table below
gives the binding figures. The shift uncertainty keeps the 3% of the period
that the functional clocks have.

==========  =======  ==================  =================  ========================
Clock       Period   Setup uncertainty   Hold uncertainty   Logic
==========  =======  ==================  =================  ========================
core_clk    12.0 ns  0.36 ns             0.05 ns            front ends, rings,
                                                            timebase, merge,
                                                            coincidence, readout,
                                                            register file
net_clk     16.0 ns  0.48 ns             0.05 ns            network time capture
fab_clk     20.0 ns  0.60 ns             0.05 ns            AHB-Lite slave
scan_clk    40.0 ns  1.20 ns             0.05 ns            every scan flop in shift
==========  =======  ==================  =================  ========================

The core clock is half the converters' 166.7 MS/s, so each core cycle carries
two samples per channel. One core cycle is 0.75 of a network cycle, which is
the nominal timebase increment.

2.2 Clock control
-----------------

Every clock mux and gate is in ``tsu_clkctl``, following the centralized
clock management of the gigabit PHY clock management paper (section 2.2). It
holds one test mux per functional clock (functional source or
``scan_clk``, selected by ``test_mode``) and the gates with a test enable.
The gates are listed below.

==============  ============================  ===============================
Gate            Enable                        Clocks
==============  ============================  ===============================
front end c     ``CH_EN[c]``                  front-end pipeline, ring port 0
coincidence     store activity                local and remote stores
readout         engine or FIFO activity       engine, header memories, ring
                                              port 1
==============  ============================  ===============================

The gates are sky130_fd_sc_hd__sdlclkp cells with ``scan_en`` on the test
enable. Synthesis infers no clock gate. The coincidence and readout gates
open whenever their registers can change, so they save power without any
effect at the ports.

2.3 Resets
----------

Each domain has an active-low reset port. It is asserted asynchronously and
released through a two-stage synchronizer and a hold of 8 cycles, so the
internal reset of a domain lasts at least 10 of its own cycles. The hold
makes every reset long enough to be seen by the other domains before it ends
(two registers of a 12 ns clock see any pulse longer than 24 ns). Each
toggle is held at 0 while its own domain is in reset or sees the receiving
domain in reset, so a handshake never replays a request after a reset of
one side. The other domains use their view of a reset as a synchronous clear of their
own end of each crossing, so a reset never reaches a running domain's
registers asynchronously. In ``test_mode`` the port resets are used
directly.

2.4 Modes
---------

There are two timing modes. In ``func``, ``test_mode`` and ``scan_en`` are
held at 0 and the three functional clocks run. In ``shift``, only
``test_mode`` is held (at 1) and ``scan_clk`` clocks every scan flop.
``scan_en`` is free in ``shift`` and is timed as an input on ``scan_clk``, so
the enable tree, the shift paths and the capture paths are all timed at
40 ns.

2.5 Crossings
-------------

The crossings are few and narrow. The table below lists them.

================================  =================  ===============================
Crossing                          Scheme             Bound
================================  =================  ===============================
network snapshot to timebase      toggle, held data  12.0 ns, held for 64 ns or more
AHB request to register file      toggle, held data  12.0 ns
register file acknowledge         toggle, held data  12.0 ns
TB_CTRL.K to network domain       2 stages per bit   12.0 ns
reset views between domains       2-stage sync       12.0 ns
scan paths of lockup latches      unused, scan_en 0  12.0 ns
================================  =================  ===============================

The receiving domain copies held data in the cycle after its toggle has
left the two-stage synchronizer, or, for the request address and write flag,
which are written a fabric cycle before the toggle, at the edge where the
toggle leaves it. Held data therefore has at least one receiving cycle less
the clock skew beyond its bound. The network domain takes no snapshot
within three network cycles of the one before, so a snapshot is held for at
least 64 ns, and the timebase has copied it 48 ns after its toggle at the
latest. Each bit of ``TB_CTRL.K`` passes its own synchronizer, so during a
change of K the network domain can read a mix of old and new bits for a
cycle. Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of
12.0 ns with ``set_false_path -hold``, which keeps the skew between data
bits below one receiving cycle. No clock group or blanket false path is
used.

3 Units
=======

The units below make up the design. Cell counts are those of the first
synthesis and are given in the run records.

==============  ======  ===================================================
Unit            Copies  Content
==============  ======  ===================================================
tsu_fe          8       input register, baseline, crossing detector,
                        fine-time interpolator, ring writer, event former
tsu_ring_ram    8       wrapper of sky130_sram_2kbyte_1rw1r_32x512_8
tsu_timebase    1       time registers, snapshot pipeline, PI filter, trim
                        word, time delay line
tsu_netcap      1       network time capture and snapshot
tsu_merge       1       transport registers, eight 4-entry queues,
                        ordering loop, output register
tsu_coinc       1       local and remote stores of COINC_DEPTH entries,
                        window match, accept queue, link registers
tsu_readout     1       header FIFO control, capture engine, stream output
tsu_hdr_ram     2       wrapper of sky130_sram_1kbyte_1rw1r_32x256_8
tsu_ahb         1       AHB-Lite slave (fabric domain)
tsu_regs        1       register file and counters (core domain)
tsu_clkctl      1       clock muxes, clock gates, reset synchronizers
tsu_sync,               wrappers of the synchronizer, gate and mux cells
tsu_sync_set,
tsu_clk_gate,
tsu_clk_mux
==============  ======  ===================================================

3.1 Event time
--------------

The front ends carry no time. Each one sends its event (sub-cycle part,
amplitude and ring position, 41 bits) a fixed number of cycles after the
word, so the time of the event's cycle is known where the event arrives.
The timebase keeps a delay line of 120-bit bundles (stamp, seconds, cycles,
fraction[23:8] and the linear cycle count), and the first transport register
of each channel takes the bundle of cycle n-5 (pair B) or of cycle n-6
(pair A, whose earlier sample lies in the word before). This keeps the time
bus off the long path between the front ends and the band, in both
directions.

3.2 Merge loop
--------------

The merge loop is head, compare, winner, pop and successor. Each queue keeps
its head and successor in registers. The comparisons of every pair of heads
and of each head with every successor are computed one cycle ahead, with a
"less" and an "equal" result for each pair, so the loop holds only the
selection of the winner and the choice of each queue's next head. The
channel-order tie-break is applied only in the final select, so the second
stepping changes only that select.

3.3 Event key and stamp range
-----------------------------

Events are ordered on the free-running 8-bit core cycle stamp and the 5-bit
sub-cycle part, because the timebase cycles field advances 0.75 per core
cycle, rolls over at the second and can be loaded backwards. An event waits
at most 32 cycles in the queues (every older event of the eight queues
leaves first), and its stamp is at most 8 cycles old when it enters, so any
two heads differ by at most 40 cycles. The modular compare needs a range
above twice that, and 256 leaves ample margin.

3.4 Size
--------

The plan estimated about 39,000 cells, and the specification about 36,000
(32,000 to 40,000). The flow's netlist has 97,906 cells at ``COINC_DEPTH``
12 (84,325 without buffers, 17,492 flops), and no depth in the range comes
near the estimate, so the planned size is corrected to 98,000 cells. No
function was removed or added to move the count. The outline follows from
this netlist at 48% and is fixed at RTL freeze (die area at most
5,290,000 um2).

The table below gives the scan netlist by unit. Synthesis flattens the
design, so a cell keeps its unit's name only where it is a register or an
instance of a wrapper. Every other cell is given the unit to which most of
its neighbours belong, over nets of at most 40 pins, repeated until no cell
changes (``flow/scripts/regions.tcl``, ``units.txt`` of the placement
stage).

==============  =======  =======  ==========  ======================================
Unit            Plan     Cells    um2         Main content beyond the plan
==============  =======  =======  ==========  ======================================
tsu_merge       6,500    25,165   373,942     32 queue entries of the 169-bit event
                                              record (5,408 flops), two transport
                                              stages, pairwise key compares
tsu_fe (8)      2,200    3,928    27,345      per copy, baseline and interpolator
                                              arithmetic
tsu_regs        2,500    14,409   106,916     event and drop counters (768 flops),
                                              register read multiplexer
tsu_coinc       7,500    14,038   177,076     local and remote stores with a window
                                              compare per entry, accept slots
tsu_timebase    3,000    9,159    85,459      delay line of 120-bit bundles (480
                                              flops), PI filter
tsu_readout     1,800    2,906    27,628
tsu_ahb                  362      5,685       counted with tsu_regs in the plan
tsu_netcap      400      260      5,847
trim register            78       1,047       part of tsu_timebase in the RTL
tsu_clkctl      100      96       1,294
other                    10       68          constants with no attributed
                                              neighbour
total           39,400   97,906   1,003,725
==============  =======  =======  ==========  ======================================

4 Latency
=========

The latency counts from the core cycle t in which the word holding the later
of the two straddling samples is at ``smp_data``. Both straddling cases
(inside a word and across two words) therefore have the same latency. The
table below gives the stages.

=======  =========================================================
Cycle    Stage
=======  =========================================================
t+1      input register
t+2      baseline subtraction and crossing decision, ring write
t+3      fine-time division, first half
t+4      fine-time division, second half
t+5      event register
t+6      transport register 1, event time attached
t+7      transport register 2, queue write
t+8      ordering (earliest pop)
t+9      merge output register
t+10     ``link_out`` register
=======  =========================================================

Without contention an event is on ``link_out`` in cycle t+10. The
requirement is at most 12 cycles, so two cycles remain in reserve.

5 Throughput and sizing
=======================

5.1 Merge queues
----------------

The drop is decided at the queue input, where the occupancy is exact, and
there is no credit return. A queue written in cycle n can be popped in n+1,
so one channel alone can fill the merge at one event per cycle with one
entry in its queue. Four entries absorb a burst of four coincident events per
channel while the other channels drain.

5.2 Coincidence window
----------------------

The local store holds the last D events (D = ``COINC_DEPTH``). At one event
per cycle on both sides an entry is overwritten D cycles after it arrives, so
a pair is sure to match only when its arrival times differ by at most D-1
cycles. The widest window is therefore (D-1) x 12 ns less the difference in
arrival latency between the local path and the link. The table below gives
the figures for a link that adds no latency beyond the ports.

=====  ============  ===================
D      Window        ``COINC_WIN``
=====  ============  ===================
12     132 ns        2112
16     180 ns        2880
20     228 ns        3648
24     276 ns        4416
=====  ============  ===================

``COINC_DEPTH`` is the sizing parameter of the block (12 to 24). It is set
to 12, the value nearest the planned size, because the first synthesis gave
more cells than planned at every depth (run record r01). Entries expire
after between 2^15 and 2^16 core cycles (0.39 to 0.79 ms).
The coincidence time C wraps after 2^36 units of 62.5 ps (4.29 s), so a
stored entry never matches a later event whose C has wrapped onto it.

5.3 Header FIFO
---------------

A header takes two 64-bit entries, so the two 256 x 32 memories hold 128
headers. The writer stores one header every two cycles. The engine sends a
capture of N data words in about 4N + 8 cycles, so the FIFO fills when
accepted events arrive faster than that. A header that cannot reach the FIFO
waits in the accept queue and then in the local store, and it is counted in
``HDR_LOST`` if its store slot is reused first.

6 Timebase accuracy
===================

The snapshot delay compensation (``TB_COMP``) is 52 ns plus the wait for the
first core edge after the toggle changes, which is uniform over 0 to 12 ns
for asynchronous clocks. Its reset value uses the mean, 58 ns, so a single
snapshot carries a phase error of at most 6 ns. The PI filter averages it.
With the reset gains (KP = 6, KI = 10) and K = 4 a snapshot arrives every
21.3 core cycles. The proportional term corrects a third of the error per
snapshot, and the integral term settles the rate in a few hundred snapshots
with a damping factor above 1.

7 Memories
==========

Every ring is one sky130_sram_2kbyte_1rw1r_32x512_8 (683.1 x 416.5 um). Port 0
(pins on the bottom and left edges) writes one word per cycle. Port 1 (pins
on the top and right edges, except ``addr1[8:7]`` on the bottom edge) is read
only by the readout engine. The header FIFO is two
sky130_sram_1kbyte_1rw1r_32x256_8 (479.8 x 397.5 um, ``addr1[7:4]`` on the
bottom edge) at one address, port 0 writing and port 1 reading.

The kit gives these macros a typical view only, read data after the falling
clock edge and a 0.04 ns slew limit on address and mask pins. Their read
data goes straight into a register, their timing carries a 10% derate, and
every figure that rests on them is an estimate. Each macro is taken to draw
8 mW for the IR-drop analysis (an estimate). Reads and writes of one address
never meet at one falling edge, because the readout reads only words written
in an earlier cycle and at most 510 words old.

8 Floorplan
===========

The outline is a rectangle with height to width of 1.5, so that the long
west and east edges carry the two buses of about 190 pins each and stack the
rings. Utilization is the standard-cell area of the scan-inserted netlist
over the core area less the macros and a 20 um halo around each. The
starting utilization is 48%.

The rings stand in two columns and four rows, with port 0 facing the
front-end side and port 1 facing the readout path. The front ends are strung
along the west edge in channel order, each beside the ring row it writes.
The central band holds the timebase, merge, coincidence, readout, register
file, clock control and both header macros, so that the merge queues are at
most about 1.2 mm from any front end. The header macros stand away from the
east edge, so that the coincidence and readout logic faces the 197 east pins
over at least 600 um of edge. The interface strip along the north edge holds
the network capture, AHB slave and trim register.

Macros stand flush with the core edge where no pins face it, at least 60 um
apart where pins face each other, and with channels sized from the pin count
that crosses them. The placer is kept out of the channel mouths by soft
blockages.

The grid has met1 rails, met4 straps and met5 straps, which also cross the
macros to reach their met4 supply pins. Signals route on met1 to met4, and
the block's supply pins are the met5 straps. The static drop limit is 3% per
rail.

The outline numbers, derived from the first synthesis, are in the run
records and in the floorplan script.

The ring obstructions cover met1 to met4, so wires that cross a ring row
use only the width beside the two rings, which is the core width less
1,366 um. The global route offers about 2.39 vertical tracks per um there
(met2 and met4 after its reserve). On the outline at 48% this is 493 um
and 1,179 tracks, while 1,401 and 1,571 signal nets cross the two inner
ring rows of the placed design (run r19). This floorplan therefore does
not route with the present cell count, which is 2.4 times the planned one.

Every unit can be given an exclusive placement region, sized from the
cell area that the flow's scan netlist attributes to it (``PLACE_REGIONS``,
section 3.4 for the areas). Front ends stand beside their rings, the band's
units in the band, and the network capture, AHB slave and trim register in
the north strip. The flow also has a second arrangement (``FLOORPLAN``
``rows``), with four rings along each of the north and south edges and the
band between them. Neither routes at 48%. On every outline of this size
the global router's demand is 83 to 120% of its resource on met1 to met4,
the overflow moves between the vertical layers (columns) and the
horizontal ones (rows), and the regions raise it by packing the units
denser (run r20). Regions are therefore off by default.

Most of the nets across the middle ring rows are internal to one of the
band's units. On the legal placement of run r24, 79% of the nets across
the south inner row and across the header row, and 69% across the north
inner row, have their driver and every load in one unit of merge,
coincidence, registers, timebase and readout (``make -f flow/flow.mk
cuts``); the merge alone has 770 of the 1,429 nets across the south inner
row. The band's units hold 77% of the cell area (section 3.4). At the
placement density they need the band and the west strip from the south
inner row to the north one (run r20), so the placer spreads each of them
over the west strip and across the rows. The merge queues, whose
slots hold each event with its 120 bits of time, are 5,376 of the 17,492
flops and 208,545 um2, a third of the flop area (run r24). Signals on
met5 would have relieved the route a little: a global route of the same
placement with met5 overflowed by 145,510 against 162,825 on met1 to met4
(run r24). Signals stay on met1 to met4, as this section requires.

A larger outline alone does not clear the route either. At 32% (a die of
6,340,858 um2, 20% over the goal) the global route of the global
placement still overflowed by 6,151, two thirds of it across the header
macros in the middle of the band (run r25). Nor can the time that the
merge queues hold be shared among the channels to cut their area: each
queue takes at most one event a cycle and an event waits up to 32 cycles
(section 3.3), so the 32 slots can hold events of 32 different cycles,
and a store shared by cycle needs the same 3,840 bits. Only the
transport registers, whose eight time bundles come from two cycles
(section 3.1), can be shared exactly, about 1,300 flops or 2.5% of the
cell area, and at 48% the outline shrinks with the area. A clean route
on met1 to met4 thus needs a change to this specification: a larger die
with the header macros out of the band's middle, signals on met5, or a
smaller queued event record or queue depth (run r25).

9 Second stepping
=================

In the second stepping the merge rotates the priority among tied channels,
starting after the last tied winner. The winner's channel is held as a
seven-bit thermometer code, so each pair's turn is one gate on register
outputs in front of the final select of the merge loop. A 3-bit pointer
with its decode in the select missed the period by 2.49 ns on the placed
base (run r21). The base revision keeps at
least 1.6 ns of setup slack on the merge loop at the slow corner for it.
The change is applied as an ECO on the routed base database: the clock tree,
macros and grid stay frozen, at most 300 cells are added or moved, new flops
join existing clock leaves and scan chains, and the result is proved
equivalent to the patched RTL. The RTL change is kept as a patch, so the base
revision's RTL and scripts stay as they are and both revisions are
delivered.

10 Verification
===============

A cycle-accurate reference model at the ports (``model/``) is written from
the interface specification. It is frozen as of commit 9493b09, where the
testbench first passed on it and on the RTL, and restructured RTL must stay
cycle-exact against it. The self-checking top-level testbench
(``tb/``) drives the RTL and the model with the same inputs, compares every
output in every cycle and checks the scenario facts of the specification on
its own. Its runs include a sustained workload that saturates the merge from
all channels and from one channel alone (figure ``merge_events_per_cycle``,
at least 1.0) and an uncontended latency run (figure
``sample_to_merge_cycles``, at most 12). Each reset is tested alone, in
mid-traffic, with an access in the first cycle after it ends.

The RTL is frozen as of commit bd8dd88, the last change called for by the
first pass to GDS (the synchronizer of ``TB_CTRL.K``). A later change to
``rtl/`` needs a reason from a sign-off report, a review finding or a
failing test, and its commit gives that reason.

The testbench's known gaps are listed below.

* Two of the 50 drawn mutants survived on the RTL of commit bd8dd88 up to
  run r23. In run r24 only the second of them survived (30 of 30 and 19
  of 20 caught, one set aside by the sign-off's own rule). From the states
  that a simulation starts in, neither can change a port or a register
  that the bus reads, by the arguments below. They were reasoned from the
  RTL and not proved by a tool.

  - Bit 2 of the readout's state stuck at 1 in the decode of RL makes the
    state HA judge a ring word as well. HA always goes on to HB. A word
    judged there is never loaded, because the load uses separate decodes
    of RL and RH. The truncation flag that it may set is cleared in HB and
    read only in ST, the ring address that it may step is loaded again in
    SH0, and the ring's clock enable is already asserted in HA.
  - The remote store's write pointer without reset leaves the pointer
    where it was, while the reset clears every valid bit. The store then
    holds the same primitives rotated by that pointer, and a match asks
    only whether any live entry lies in the window, so the result is the
    same. A pointer of 12 to 15 at power-up, which no simulation start
    reaches, would drop up to four primitives after the first reset.

* Timebase tracking (within one network cycle of network time) is checked
  at K = 4 and 5 only, with the reset gains. A trial variant of the
  ``timebase`` run that ended at K = 8 read an error of 273/256 of a cycle,
  so the gains are not shown to hold that bound at larger K.
* State at power-up, before the first reset, is not specified. A mutant
  that only changes that state cannot be seen by the testbench.
* In most runs the header FIFO stays full (the ``timebase`` run loses 6,955
  headers for 753 captures), so most captures read ring words that have
  already been overwritten. No run takes a ring position past 2^16, so
  bits 16 to 23 of the write count and its wrap are not exercised.
* Registers on a gated clock are not reset in simulation when the reset is
  asserted from time zero, because the gate holds the clock low during
  reset and the reset input has no falling edge. They start at zero in
  Verilator, so the testbench cannot check their reset values.
* The readout's wait for an unwritten ring word cannot be reached: a
  channel writes one word every cycle while the engine reads at most two
  words every four cycles, so a capture never overtakes the write position.
* No testbench run uses the scan ports. Scan shift is checked on the
  stitched netlist by ``scripts/scan_shift.sh``, which flushes a marker and
  a pattern through all eight chains (zero delay, so it proves connection
  and order, not hold margins). Reset is checked on a netlist by
  ``scripts/reset_sim.sh``, a four-state simulation with idle inputs in
  which no control output may be unknown after the internal resets end.
