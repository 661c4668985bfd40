=========================
Spetses-TSU design review
=========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below came
with a failing case and was fixed in the plan before the RTL was written.
Cases C1 to C6 came from a second reading of the plan and were settled in
the specification. Cases C7 to C10 came from the placement and route runs,
the sign-off runs and the testbench, and findings F1 to F3 from a reading of
the revised floorplan. The table gives each case, its severity, the fix, and
the testbench run or layout run that covers it.

====  ======================================  ========  ======================================  ===========================
Id    Failing case                            Severity  Fix                                     Covered by
====  ======================================  ========  ======================================  ===========================
R1    The timebase cycles field advances      high      Order on a free-running 8-bit core      bench ``timebase``
      0.75 per core cycle and wraps at the              cycle stamp with the 5-bit sub-cycle    (backward and forward
      second, so ordering on it lets a later            part, modulo 256, and carry the         loads with events queued)
      event leave first.                                timebase value as payload.              and ``coinc`` (rollover)
R2    A reset of one end of a toggle          high      A reset of either domain clears both    bench ``resets``,
      crossing replays a held request or a              ends, and the hold of 8 cycles makes    cases ``replay`` and
      stale snapshot.                                   every reset visible to the other side.  ``replay_ack``
                                                        Each toggle is held at 0 while its
                                                        domain sees the other in reset.
R3    A channel's clock gate loses credits    high      No credit return, transport registers   bench ``chanen``
      and freezes events in flight.                     on the ungated clock, a disabled front
                                                        end held in reset.
R4    Four-entry queues with a credit loop    medium    The drop is decided at the queue        bench ``workload``
      carry one channel at 0.67 events per              input and the credit loop is removed.   (one channel alone)
      cycle.
R5    A remote primitive compared only on     high      A remote store of COINC_DEPTH entries,  bench ``coinc``
      arrival misses the board whose hit                so a pair matches whichever side
      comes later.                                      arrives last.
R6    With K = 1 a snapshot is replaced       medium    K is clamped to at least 4, and no      bench ``regs`` and
      while the core loads it.                          snapshot is taken within three network  ``timebase``, case
                                                        cycles of the one before (64 ns).       ``snap_step``
R7    Port 1 address pins on the bottom       medium    Counted in channel widths and           global route of the first
      edge of both memories.                            orientation.                            floorplan (runs/)
R8    The ECO reserve fits neither merge      high      Less and equal results for every pair,  ``merge_loop`` on runs
      structure.                                        tie-break in the final select only,     r20 and r22, not met
                                                        1.6 ns reserve.                         (-1.34 ns routed)
R9    ``scan_en`` constant in every timing    medium    ``scan_en`` is a timed input in         ``shift`` timing at
      mode leaves the enable tree untimed.              ``shift``.                              sign-off
R10   A header macro at the east edge         medium    Header macros stand away from the east  global route of the first
      crowds the 197 east pins.                         edge.                                   floorplan (runs/)
R11   Crossings across two words used the     medium    Latency counts from the later           bench ``latency``
      latency reserve.                                  straddling sample, two cycles remain.
C1    A local event and a remote primitive    high      They are compared with each other in    bench ``coinc``
      of one cycle are never compared.                  that cycle.
C2    An asynchronous reset of one domain     high      The other domain's view of the reset    bench ``resets``
      clears registers that a running                   is a synchronous clear of its own end;
      domain reads mid-load.                            held data has no reset.
C3    A 64-bit header or primitive cannot     medium    Two FIFO entries a header; the          bench ``coinc`` (header
      hold the 97-bit event time.                       primitive carries the linear            fields against events)
                                                        coincidence time C and expires after
                                                        at most 0.79 ms, far inside its
                                                        4.29 s wrap.
C4    Network time is used 24 to 36 ns        medium    The mean snapshot delay (58 ns) is      bench ``timebase``
      after capture without correction.                 added before the compare and the load   (timestamps against
                                                        (``TB_COMP``).                          network time)
C5    Captures after a channel restart hold   medium    Words written since the restart are     bench ``readout``
      samples from before it, unmarked.                 counted, and a capture reaching before
                                                        them is marked truncated.
C6    Accepts with the header FIFO full are   medium    Headers wait in the accept queue and    bench ``readout``
      neither defined nor counted.                      the store, leave oldest first, and are
                                                        counted in ``HDR_LOST`` when lost.
C7    Electrical repair holds a long net to   high      A buf_8 at every SRAM output takes the  placements r11 and r13
      its SRAM driver's 27.6 fF limit, so                long wire (``resize.tcl``).             (runs/)
      the read data passes a repeater every
      100 um.
C8    Registers on a gated clock never see    medium    None in the RTL, because real flops     listed in the
      the reset in simulation when it is                reset asynchronously. The four-state    specification, section 10
      asserted from time zero.                          reset simulation starts from unknown
                                                        values and does see it.
C9    At 48% utilization the cells fill 86%   high      Open. Opening the row channels left     runs r09, r10, r15 and
      of the rows left outside the ring                 the overflow as it was, and no router   r17
      channels after repair, and the route              reserve removes it. Timing-driven
      overflows. The vertical layers carry              placement cut it by a third. Listed
      97 to 108% of their capacity.                     in ``signoff/pending`` with the
                                                        figures.
C10   TB_CTRL.K crosses into the network      medium    Open. K is to cross through the         sign-off ``crossings``
      domain through plain registers, so                synchronizer wrapper, with bit 2        on r17
      the scan stitcher does not know their             inverted on both sides to keep its
      first stage and ended a chain segment             reset value of 4.
      on it.
F1    The crossing count explains under a     high      The overflow is located by layer and    run r20 (usage by area
      quarter of the overflow, so a bar on              area from the router's own gcell        and layer of r18's
      crossings alone would pass a floorplan            grid, and every floorplan is judged     placement and of each
      whose route still overflows.                      first by that table (below 90%, no      trial arrangement);
                                                        overflow) and then by the crossings.
                                                        Open, because no arrangement at 48%
                                                        meets it (``route_overflow``). The
                                                        nets across the rows are also           run r24 (nets across each
                                                        counted by unit: 69 to 79% of those     macro row by unit)
                                                        across the middle rows are internal
                                                        to one band unit. A 32% outline         run r25 (32% outline and
                                                        (6.34 mm2) still overflows by 6,151,    time in the queues)
                                                        and time shared among the queues
                                                        would save only 2.5% of the cells, so
                                                        the route needs a change to the
                                                        specification (section 8).
F2    A third of the cells had no region,     high      Every cell of the flow's scan netlist   run r20 (unit table and
      because the regions were sized from               is given a unit by its name or its      region densities)
      separate syntheses of each unit.                  neighbours, the regions are sized
                                                        for the whole 1.0 mm2, and new cells
                                                        join their driver's region. The
                                                        regions tripled the overflow, so they
                                                        are off by default.
F3    The port table gives 179 north and 20   low       Counts corrected in the plan.           pin list check of the
      south pins, not 180 and 21.                                                               pin stage (r20)
====  ======================================  ========  ======================================  ===========================
