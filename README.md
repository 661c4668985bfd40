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
r32 (north up; the flow of 574f25b, signed off there): eight ring
memories in two columns, the two header memories in the central band,
the front ends along the west edge. Its route is not clean.

![Layout of run r32](runs/r32_layout.png)

## Targets and results

The table gives each target of the specification against the latest
measurement, with the commit and the run that made it. Timing is at the
slow corner (ss, 1.60 V, 100 C) with 5% derates.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock setup at placement | WNS within 0.6 ns of the 12.0 ns period | WNS -0.602 ns, TNS -2.844 ns and hold +0.066 ns at the legal placement, 2 ps beyond the target; r32 keeps r30's placement (release 1.0: -0.569 ns) | 3be149f, r30; 574f25b, r32 |
| Core clock setup after routing | 12.0 ns period, 0.36 ns uncertainty | -4.132 ns at ss in func (sign-off, extracted), 1,676 of 44,075 endpoints, 1,438 ns in all, worst from `u_coinc.link_time` into `u_regs.hdr_lost_pending`; recovery met (+1.522 ns). Release 1.0: -4.786 ns; r30: -3.693 ns | 574f25b, r32 |
| Network and fabric clocks | 16.0 and 20.0 ns | fab_clk -0.207 ns at ss after routing, `ahb_haddr[7]` into `u_ahb.ahb_hrdata[23]` (release 1.0: -1.467 ns; r30: +0.066 ns); net_clk met (+5.091 ns) | 574f25b, r32 |
| Hold | 50 ps at ss and ff | -0.116 ns at ss (1 path in func, 2 in shift), -0.139 ns at tt (19 in func, 28 in shift) and -0.083 ns at ff (14 in func, 24 in shift), the worst from `g_ch[6].u_fe.wcnt[23]` into `g_ch[6].u_fe.ev[23]`, which the hold cells of the global route left for its setup slack (1.8 ns, under the 2 ns they need). Release 1.0: -0.016, -0.064 and -0.064 ns; r30: met, -0.065 and -0.067 ns | 574f25b, r32 |
| Crossing margin | held data stable for one receiving cycle, less the clock skew, before it is used, within the 12.0 ns bound (specification, section 2.5) | write data 12.029 ns beyond the edge at which its toggle first reaches the synchronizer (bound slack +1.231 ns in the flow's timing, skew -1.202 ns), request address 26.966 ns, snapshot 18.892 ns, read data 26.495 ns (`make -f flow/flow.mk crossing_margin`) | 574f25b, r32 |
| Merge throughput | at least 1.0 event per cycle | 1.0, from all channels and from one channel alone | bd8dd88, bench `workload`; 574f25b, r32 |
| Sample to merge output | at most 12 cycles | 10 cycles, inside and across words | bd8dd88, bench `latency`; 574f25b, r32 |
| Size | about 36,000 cells (32,000 to 40,000), estimate | 98,353 cells, 84,793 without buffers, at synthesis; the plan is corrected to 98,000 from the frozen netlist (specification, section 3.4) | b31814a, r26 and r27 |
| Starting utilization and die | 48%, die at most 5,290,000 um2 | 48.0% on a die of 1,879.78 x 2,810.72 um (5,283,540 um2), the outline fixed at RTL freeze; goals passes on it | 8e0e747, r27 to r32 |
| Routing | no overflow, met1 to met4 | overflow 196,067 after the tree (release 1.0: 197,058); 779,251 router violations after the first detailed-route iteration and 3,032,065 after three antenna rounds with a detailed route each; at sign-off 232,290 shorts and 148,869 DRC markers (record r32). Release 1.0: 874,843 violations, 122,210 shorts and 184,232 markers; r30: 883,486, 123,152 and 172,380. A clean route needs a change to the specification (section 8; records r20, r24 and r25) | 574f25b, r32 |
| Static IR drop | 3% per rail, 8 mW per SRAM (estimate) | 0.34% (6.17 mV) on VDD at 271.7 mW, with each met5 strap fed only at its two ends on the block edges, where the top level continues it; an estimate, since the SRAMs have typical views only | 574f25b, r32 with the feed points of 270aff7 |
| Merge-loop reserve | at least 1.6 ns of setup slack for the second stepping (review finding R8) | -2.106 ns from the pair results and -2.203 ns from the head flags on the routed base, extracted, at ss (`make -f flow/flow.mk merge_loop`); release 1.0: -1.657 and -1.959 ns; r30: -2.445 and -2.395 ns | 574f25b, r32 |
| Antenna ratio | the kit's rule on every metal and via (sign-off's antenna check, and Magic on the GDS with the SRAMs' insides) | 2 nets over the ratio at sign-off: `mg_ev[140]` on met1 at `place27762/A` (726.2 against 400) and `net31944` on met3 at `place19285/A` (1,477.4). Release 1.0: 1,977; r30: 1,992. The GDS measurement (`scripts/antenna_gds.sh`) did not run to its end (record r32, section 6) | 574f25b, r32 |
| Second stepping | an ECO of at most 300 cells on the routed base, equivalent to the patched RTL | 144 cells on r32's routed base, as in r31; its detailed route left 98 nets over the antenna ratio, its antenna round needed 822 diodes against the 156 cells left, so none were kept, and its last detailed route left 49 nets over the ratio (the router's check). Its sign-off and the shift simulation of its netlist were not run on r32 (record r32, section 5); on r31's ECO of the same patch, equiv, rtl, frozen, bench, coverage, mutants and gatesim passed, and setup was -4.933 ns with the select loop missing by 3.581 to 4.260 ns. Not signed off | 766c4d0, r32 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 22 checks pass; routing, antenna, drc, lvs, slack, clocks and electrical are open under their pending rows, all after a route that overflowed by 196,067 (record r32). The second stepping's sign-off was not run on r32 | 574f25b, r32 |

The bench, coverage (90% of lines and branches) and mutant checks of
`signoff` pass on the mended RTL of b31814a with the reference model of
8d5b72b, with one mutant surviving (`u_coinc.remote_ptr`, 30 of 30 and
19 of 20 caught; the specification, section 10, argues that it cannot be
seen at the ports from a simulated start). The port cases of the four
crossing faults run as an extra bench of both sign-off configurations;
`replay_ack` sweeps the core reset over every point of a read's
crossing. The bench also passed on r32's synthesized and final netlists
from three random starts and from all ones (gatesim). The scan chains
are stitched by location, and `scripts/scan_shift.sh` flushed all eight
chains of r32's final netlist (2,182 and 2,183 flops); it fails on a cut
chain (run r08). The shift simulation of r32's ECO netlist was not run. `scripts/reset_sim.sh` found no control
output unknown after reset on r32's final netlist, and runs in CI on the
synthesized netlist. The open items, each
with its figure, are listed in `signoff/pending`.

## Release 1.0

Release 1.0 was made from r25, before the RTL change of b31814a (next
section); its figures are given here, and the table above gives those of
r32. It delivers both revisions, the base and the second stepping,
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

Four faults at the ports and crossings are mended in the RTL at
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
twelve runs on the mended RTL. The reference model clears the crossing
toggles at clock edges and gives the held data no reset, as section 2 of
the interface specification states; `replay_ack` sweeps the core reset
from 3 to 148 ns after a read's address phase. The outline is fixed at
RTL freeze (8e0e747).

The layout of both revisions is r32 (record r32). Since release 1.0 the
flow builds the reset and scan-enable trees again after the placer's
repair and repairs the stitched scan nets (`reset_tree.tcl`), adds hold
cells and runs antenna repair on the global route, then slew,
capacitance and hold repair on the routed wires, then antenna rounds
after the detailed route and in the ECO stage. The table above gives
its figures with those of release 1.0 and of r30, the same placement
without antenna repair.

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
| `make signoff` | every stage to GDS, then the whole sign-off, the reset and the shift simulations and the antenna measurement of the GDS, and beside them the ECO of the second stepping with its sign-off, shift simulation and antenna measurement |
| `make antenna_gds` | the antenna measurement alone, on both revisions' GDS: Magic's ratios with the kit's rules, the SRAMs' insides included (hours on one core each) |
| `make sources` | the IR check's feed points at the ends of the met5 straps, written to `signoff/tsu_power.toml` from the power grid |
| `make eco` | the second stepping as an ECO on the routed base database, in `build/eco` (`make eco_bench`, `eco_scan`, `eco_count` and `eco_signoff` check it, `make eco_handoff` writes its views) |
| `scripts/request_crossing.sh RTL_DIR` | the AHB request crossing of an RTL folder, simulated with its delays |
| `make -f flow/flow.mk crossing_margin CROSS_DB=...` | the margin of each toggle crossing's held data beyond its bound, with the clock skews |
| `make -f flow/flow.mk gate_check GATE_DB=... GATE_SPEF=...` | the setup slack of each clock gate's enable at ss in func, with the given parasitics (sign-off's ss extraction by default) |
| `make -f flow/flow.mk merge_loop MERGE_DB=...` | the worst setup slack of the merge unit's select loop from each group of its registers |
| `make -f flow/flow.mk usage USAGE_DB=...` | the global route's usage and overflow by area and layer of a routed database, with a picture (`congestion` routes it first, `cuts` counts the nets across each macro row and column) |

`.ci/run` took 12 min 53 s at 574f25b with a detailed route beside it (20 checks, the five antenna layouts among them), and 9 min 57 s on 15 idle cores at 2d2b2b3. The flow
through global placement took 5 min 30 s, and the function checks of
`signoff` (lock, design, bench, coverage, mutants) ran beside it in 2 min
40 s. The early sign-off took 1 min 19 s, the ECO bench 1 min 35 s and its
refusal on the base RTL 36 s, and the reset, legalization, floorplan and
bad-input checks 57 s together.
