# Spetses-TSU

Spetses-TSU is the network-disciplined trigger timestamper of an eight-channel
detector digitizer. Eight channel front ends take two 12-bit samples per core
cycle, subtract a running baseline, detect threshold crossings, interpolate a
4-bit fine time and keep a 512-word pretrigger ring each. A timebase keeps
White Rabbit time (TAI seconds, 16 ns cycles and a 24-bit fraction) and is
steered to network time by a PI filter, which also drives a 20-bit oscillator
trim word. A merge unit emits the events of all channels in time order at up
to one event per cycle, a coincidence unit matches them against other boards'
primitives, and accepted captures are read out onto a 64-bit stream.
Configuration and counters sit behind AHB-Lite. The block is implemented flat
in sky130hd at 83.33 MHz with ten SRAM macros.

The block is not signed off. The picture shows the routed layout of run
r31 (north up; the flow of d12a255 from an empty build, signed off at
d12a255): eight ring memories in two columns, the two header memories
in the central band, the front ends along the west edge. Its route is
not clean.

![Layout of run r31](runs/r31_layout.png)

## Targets and results

The table gives each target of the specification against the latest
measurement, with the commit and the run that made it. Timing is at the
slow corner (ss, 1.60 V, 100 C) with 5% derates.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock setup at placement | WNS within 0.6 ns of the 12.0 ns period | WNS -0.602 ns, TNS -2.844 ns and hold +0.066 ns at the legal placement with the reset trees built again, 2 ps beyond the target, in r30 and again in r31 from an empty build; r27 gave -0.541 ns on the same global placement, r25 -0.569 ns on the frozen netlist (record r30, section 2) | 3be149f, r30; d12a255, r31 |
| Core clock setup after routing | 12.0 ns period, 0.36 ns uncertainty | -4.282 ns at ss in func (sign-off, extracted), 1,802 of 44,031 endpoints, 1,570 ns in all, worst from `u_coinc.link_time` into `u_regs.hdr_lost_pending`, on a route with 1,620,309 violations and 14,162 antenna diodes; recovery met (+0.637 ns in func, +0.618 ns in shift) and the `scan_out[0]` bound met (record r31). r30, without antenna repair: -3.693 ns; r25: -4.786 ns | d12a255, r31 |
| Network and fabric clocks | 16.0 and 20.0 ns | fab_clk -0.110 ns at ss after routing, `ahb_haddr[8]` into `u_ahb.ahb_hrdata[23]` (sign-off, extracted; r30: +0.066 ns, r25: -1.467 ns); net_clk met (+5.093 ns) | d12a255, r31 |
| Hold | 50 ps at ss and ff | met at ss; -0.073 ns at tt (3 paths in func from the merge queue into the coincidence unit, 31 in shift), and -0.111 ns at ff (8 paths in func, 59 in shift, worst from `nt_sec[15]` into `u_netcap.time_sec[15]`), after one delay cell on each hold miss of the global route. r30: -0.065 and -0.067 ns; r25: -0.016 ns at ss in shift, -0.064 ns at tt and ff | d12a255, r31 |
| Crossing margin | held data stable for one receiving cycle, less the clock skew, before it is used, within the 12.0 ns bound (specification, section 2.5) | write data 11.550 ns beyond the edge at which its toggle first reaches the synchronizer (bound slack +0.610 ns in the flow's timing, skew -1.060 ns), request address 26.764 ns, snapshot 18.617 ns, read data 26.743 ns (`make -f flow/flow.mk crossing_margin`, record r31) | d12a255, r31 |
| Merge throughput | at least 1.0 event per cycle | 1.0, from all channels and from one channel alone | bd8dd88, bench `workload`; d12a255, r31 |
| Sample to merge output | at most 12 cycles | 10 cycles, inside and across words | bd8dd88, bench `latency`; d12a255, r31 |
| Size | about 36,000 cells (32,000 to 40,000), estimate | 98,353 cells, 84,793 without buffers, at synthesis (97,906 on the frozen netlist of r25); the plan is corrected to 98,000 from the frozen netlist (specification, section 3.4) | b31814a, r26 and r27 |
| Starting utilization and die | 48%, die at most 5,290,000 um2 | 48.0% on a die of 1,879.78 x 2,810.72 um (5,283,540 um2), the outline fixed at RTL freeze; goals passes on it. r26, whose outline grew with the netlist, came to 5,291,242 um2 | 8e0e747, r27, r30 and r31 |
| Routing | no overflow, met1 to met4 | overflow 196,067 after the tree, 911,176 violations after one detailed-route iteration and 1,620,309 after the antenna round and a second one, and, at sign-off, 144,637 shorts and 175,787 DRC markers (record r31). r30, without antenna repair: 883,486 violations, 123,152 shorts and 172,380 markers; r25: 197,058, 874,843, 122,210 and 184,232; r27: 206,579, 950,055, 130,977 and 188,284. 69 to 79% of the nets across the three middle macro rows are internal to one of the band's units, which the placer spreads over the west strip (record r24). 163,265 on r18's legal placement rebuilt at 5138016, 90,601 of it over the ring rows; unit regions and two other ring arrangements do not route either: the plan's columns with regions overflowed by 552,183 against 178,068 without them at global placement, and four rings along each of the north and south edges by 271,539 with the horizontal layers at 102.4% (record r20). Signals on met5, which the specification does not allow, cut a global route of r24's placement only from 162,825 to 145,510 (record r24). An outline at 32%, a die of 6.34 mm2 against the goal of 5.29 mm2, still overflowed by 6,151 at global placement, 4,225 of it across the header macros, and sharing the queued time among the channels would save only about 2.5% of the cells (record r25). A clean route needs a change to the specification (section 8) | d12a255, r31; 3be149f, r30; 8d5b72b, r27; 8ebbe24, r25; a398ad9, r24; 5138016 and d003554, r20 |
| Static IR drop | 3% per rail, 8 mW per SRAM (estimate) | 0.34% (6.16 mV) on VDD at 271.5 mW, with each met5 strap fed only at its two ends on the block edges, where the top level continues it; an estimate, since the SRAMs have typical views only | d12a255, r31 with the feed points of 270aff7 |
| Merge-loop reserve | at least 1.6 ns of setup slack for the second stepping (review finding R8) | -2.683 ns from the pair results and -2.636 ns from the head flags on the routed base, extracted, at ss (`make -f flow/flow.mk merge_loop`); r30: -2.445 and -2.395 ns, r25: -1.657 and -1.959 ns | d12a255, r31 |
| Antenna ratio | the kit's rule on every metal and via (sign-off's antenna check) | 26 nets over the ratio at sign-off, worst 1,191.5 against 400 on met3, after antenna repair on the global and the detailed route (r30, without repair: 1,992). The measurement of the GDS with the SRAMs' insides (`make antenna_gds`) was not run to its end (record r31, section 5) | d12a255, r31 |
| Second stepping | an ECO of at most 300 cells on the routed base, equivalent to the patched RTL | 144 cells on r31's routed base (eco_count passes; with diodes in its antenna round the first pass came to 1,139 and stopped); equiv, rtl, frozen, bench (with six rotation cases and the four port cases), coverage, mutants and gatesim pass, and its drc check and shift simulation had not ended when this table was written; antenna 128 nets (r30: 2,018); setup -4.933 ns (r30: -3.893 ns), and the select loop misses by 3.581 to 4.260 ns on its route (r30: 2.914 to 3.347 ns); the route, antenna, DRC, LVS, timing and electrical classes are open as in the base, so it is not signed off (record r31) | 34bf9ed, r31 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 22 checks pass (r30: 21, with the lock check not run); routing, antenna, drc, lvs, slack, clocks and electrical are open under their pending rows, all after a route that overflowed by 196,067 (record r31) | d12a255, r31 |

The bench, coverage (90% of lines and branches) and mutant checks of
`signoff` pass on the mended RTL of b31814a with the reference model of
8d5b72b, with one mutant surviving (`u_coinc.remote_ptr`, 30 of 30 and
19 of 20 caught; the specification, section 10, argues that it cannot be
seen at the ports from a simulated start). The port cases of the four
crossing faults run as an extra bench of both sign-off configurations;
`replay_ack` sweeps the core reset over every point of a read's
crossing. The bench also passed on r31's synthesized and final netlists
from three random starts and from all ones (gatesim). The scan chains
are stitched by location, and `scripts/scan_shift.sh` flushed all eight
chains of r31's final netlist (2,182 and 2,183 flops) and of r30's ECO
netlist; it fails on a cut chain (run r08). `scripts/reset_sim.sh` found
no control output unknown after reset on r31's final netlist, and runs
in CI on the synthesized netlist. The open items, each
with its figure, are listed in `signoff/pending`.

## Release 1.0

Release 1.0 was made from r25, before the RTL change of b31814a (next
section); its figures are given here, and the table above gives those of
r31. It delivers both revisions, the base and the second stepping,
with their hand-off views. Neither is signed off: each stands in
SIGNOFF OPEN, with every open class listed in `signoff/pending` with its
figure and cause, and all of them follow from a global route that
overflows on every outline that the specification allows (record r25).

- Figures: run r25, a whole `make signoff RECORD=--record` from a clean
  clone of 8ebbe24 on an empty build (flow of a398ad9, RTL of bd8dd88;
  the commits after a398ad9 change only records and documents). It
  repeats r24 to the figure: `runs/signoff.csv` came out unchanged.
- Base: SIGNOFF OPEN with 21 checks passing. `signoff run
  signoff/tsu.toml --release`, where nothing may stay open: SIGNOFF FAIL
  with 22 checks passing, record among them (every figure equals
  `runs/signoff.csv`), and routing, antenna, drc, lvs, slack, clocks and
  electrical failing.
- Second stepping: SIGNOFF OPEN with 22 checks passing, 146 cells
  changed. `signoff run signoff/tsu_eco.toml --release`: SIGNOFF FAIL
  with 23 checks passing, record among them, and the same seven classes
  failing (188,819 DRC markers, as in r24). The ECO's own sign-off in
  `make signoff` was ended by the kernel for lack of memory before its
  drc check (record r25), so this release run gives its full check set.
- Hand-off views of both (`make`): GDS, abstract LEF, Liberty at the slow
  and fast corners, netlist, SPEF and the two mode SDCs, written from
  r25's layouts; their origin and limits are in the integration guide
  (`doc/integration.rst`).

Since the first pass (r18, bd8dd88, SIGNOFF FAIL with 20 checks
passing): the second stepping is delivered as a scripted ECO on the
routed base with its own sign-off; `make` builds the hand-off views of
both revisions; a shift-mode hold stage follows the tree, and hold
misses on the global route get a delay cell each; the scan inputs are
buffered at their pins and `scan_clk` is fed through clock buffers; the
gated branches and the test clock muxes are balanced after the tree,
with the test clock branches ahead of the core mean; the IR check is fed
at the ends of the met5 straps; and the overflow is measured by area,
layer, unit and macro row, with three ring arrangements tried. The worst
setup went from -4.924 ns (flow report, r18) to -4.786 ns (sign-off,
r25) and the overflow after the tree from 204,533 to 197,058. The cell
count was corrected in the specification from 36,000 to 98,000.

## Since release 1.0

Four faults at the ports and crossings were mended in the RTL at
b31814a, each shown by a directed case that fails on the RTL of release
1.0 and passes after the mend (record r26):

- a completed AHB access was executed again after a core reset, because
  the request toggle stayed at 1 through it; the toggle is now held at 0
  while the fabric domain sees the core domain in reset (cases `replay`
  and `replay_ack`);
- a step of network time or a change of `TB_CTRL.K` could replace a
  snapshot while the core copied it; no snapshot is now taken within
  three network cycles of the one before (case `snap_step`);
- a read of SCRATCH in the data phase of a write to it returned the old
  value; it now returns the data being written (case `scratch_raw`);
- the write data was copied at the edge at which its toggle left the
  synchronizer, with only the toggle's delay as margin; it is now read a
  core cycle later, so it has a receiving cycle less the clock skew
  (`scripts/request_crossing.sh`, with delays, in CI).

The port cases are an extra bench of both sign-off configurations,
which the coverage and mutant checks run; the locked bench passes its
twelve runs on the mended RTL. The layout was run again from synthesis
(r26), and both revisions were signed off again. The grown netlist
moved the derived outline 0.02% over the die goal, so the outline is
now fixed at RTL freeze (8e0e747).

The reference model was then copied again from the lock at 8d5b72b: it
clears the crossing toggles at clock edges and gives the held data no
reset, as section 2 of the interface specification states and as the
RTL already did. `replay_ack` now sweeps the core reset from 3 to
148 ns after a read's address phase and fails with the model before
(record r27).

r27 is the layout of the mended RTL on the fixed outline, signed off in
both revisions at 8d5b72b. Against release 1.0 its core and fabric setup, its
second stepping's setup and worst select-loop figure, the die and the
LVS shorts are better. Its recovery into the timebase, the `scan_out[0]`
bound, hold, port skew, clock slew, electrical faults, antenna, the
overflow, shorts and DRC markers, and the base's merge-loop figures are
worse (record r27, with the causes of the first two).

r30 builds the reset and scan-enable trees again after the placer's
repair (`reset_tree.tcl`) and repairs the stitched scan nets, on r27's
global placement, and is signed off in both revisions at 3be149f; both
revisions' hand-off views (`make`) are written from it. Against release 1.0 its
core and fabric setup, recovery, hold at ss, electrical faults,
overflow and DRC markers, and its second stepping's setup, recovery,
worst select-loop figure, shorts and DRC markers are better; the die
and the `scan_out[0]` bound are as good. Its merge-loop figures, the
routing shorts (0.8% more), hold at tt and ff (by 1 and 3 ps), the port
skews, the clock slew, the antenna nets, the LVS shorts and the cell
area are worse (record r30).

r31 adds antenna repair to the routing stages (`antenna.tcl`): jumpers
and diodes after the global route, one more round after the detailed
route, and up to two rounds in the ECO stage. The SRAM LEF copies give
every macro input a gate area, so nets into the macros are repaired as
well. Made from an empty build at d12a255 and signed off there, with
the second stepping's stage run again at 34bf9ed, it has the placement
and global route of r30. The antenna nets at sign-off fell from 1,992 to
26 in the base and from 2,018 to 128 in the second stepping, and the
base's LVS shorts from 3,182 to 2,736. The 14,162 diodes load their nets, and no
electrical repair runs on the routed wires, so the slew faults rose from
4,512 to 9,477 pins. Setup lost 0.589 ns, fab_clk now misses by 0.110 ns,
and hold at tt and ff, the shorts (17% more after a second detailed
route), the DRC markers and the merge and select loops are worse too
(record r31). `scripts/antenna_gds.sh`
measures the ratios on the GDS with Magic, the SRAMs' insides included;
on the whole block it takes some hours, and it was not run to its end.

## RTL freeze

The RTL is frozen as of commit bd8dd88 and was changed once since, at
b31814a, for the four faults above. A later change to `rtl/` needs a
reason from a sign-off report, a review finding or a failing test, and its
commit gives that reason. The ECO of the second stepping is a patch in
`eco/` and leaves `rtl/` as it is.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (top `tsu`) |
| `model/` | cycle-accurate reference model and quiet SRAM simulation models |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `flow/` | constraints by mode, ORFS synthesis settings and the Tcl stages |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface specification, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `eco/` | the second stepping as a patch of the RTL |
| `scripts/` | the project's own checks |

## Tools

The project needs the `signoff` command (the sign-off of record; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Magic and the sky130A
PDK with sky130_fd_sc_hd and sky130_sram_macros (`$PDK_ROOT`).

## Commands

| Command | Effect |
|---|---|
| `.ci/run` | the landing checks (the same as `make test`) |
| `make function` | lock, design, bench, coverage and mutants by `signoff` |
| `make place` | synthesis through detailed placement |
| `make gds` | every stage to the GDS |
| `make` | the GDS and the hand-off views of both revisions, in `build/flow/handoff` and `build/eco/handoff`: abstract LEF, Liberty at the slow and fast corners, netlist, SPEF and the mode SDCs |
| `make early` | `signoff --early` on the placed database |
| `make scan` | scan stitching and the shift simulation (`make scan_bad` shows it failing on a cut chain) |
| `make signoff` | every stage to GDS, then the whole sign-off, the reset and the shift simulations, then the ECO of the second stepping with its sign-off and shift simulation |
| `make antenna_gds` | antenna ratios of both revisions' GDS measured by Magic, the SRAMs' insides included (some hours; outside `make signoff`) |
| `make sources` | the IR check's feed points at the ends of the met5 straps, written to `signoff/tsu_power.toml` from the power grid |
| `make eco` | the second stepping as an ECO on the routed base database, in `build/eco` (`make eco_bench`, `eco_scan`, `eco_count` and `eco_signoff` check it, `make eco_handoff` writes its views) |
| `scripts/request_crossing.sh RTL_DIR` | the AHB request crossing of an RTL folder, simulated with its delays |
| `make -f flow/flow.mk crossing_margin CROSS_DB=...` | the margin of each toggle crossing's held data beyond its bound, with the clock skews |
| `make -f flow/flow.mk gate_check GATE_DB=... GATE_SPEF=...` | the setup slack of each clock gate's enable at ss in func, with the given parasitics (sign-off's ss extraction by default) |
| `make -f flow/flow.mk merge_loop MERGE_DB=...` | the worst setup slack of the merge unit's select loop from each group of its registers |
| `make -f flow/flow.mk usage USAGE_DB=...` | the global route's usage and overflow by area and layer of a routed database, with a picture (`congestion` routes it first, `cuts` counts the nets across each macro row and column) |

`.ci/run` took 10 min 20 s at 34bf9ed with an ECO run beside it (19 checks, the four antenna layouts among them), 11 min 47 s at fb83223 and 10 min 27 s at 2f68bf0 on idle cores, 11 min 1 s at 8e0e747 with a layout run beside it (14 checks, the request crossing case and its bad input among them), 9 min 57 s on 15 idle cores (commit 2d2b2b3), 11 min 24 s at e372064 with two sign-off runs beside it, and 11 min 33 s at dbf70bd with two sign-off runs beside it. The flow
through global placement took 5 min 30 s, and the function checks of
`signoff` (lock, design, bench, coverage, mutants) ran beside it in 2 min
40 s. The early sign-off took 1 min 19 s, the ECO bench 1 min 35 s and its
refusal on the base RTL 36 s, and the reset, legalization, floorplan and
bad-input checks 57 s together. Before the function checks ran beside the
flow, CI took 28.6 min.
