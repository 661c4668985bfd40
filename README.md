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
r23 (north up, flow of 94da1c9, RTL of bd8dd88, `make signoff` from a clean
clone): eight ring memories in two
columns, the two header memories in the central band, the front ends along
the west edge. Its route is not clean.

![Layout of run r23](runs/r23_layout.png)

## Targets and results

The table gives each target of the specification against the latest
measurement, with the commit and the run that made it. Timing is at the
slow corner (ss, 1.60 V, 100 C) with 5% derates.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Core clock setup at placement | WNS within 0.6 ns of the 12.0 ns period | WNS -0.079 ns, TNS -0.117 ns after routability- and timing-driven placement, 60 passes of setup repair and legalization | bd8dd88, r18 |
| Core clock setup after routing | 12.0 ns period, 0.36 ns uncertainty | -5.484 ns at ss in func (sign-off, extracted), 1,750 of 43,886 endpoints, 2,147 ns in all, worst on the AHB address into the read data through two shift hold cells; on a route with 874,863 violations (record r23). r22: -6.206 ns | 94da1c9, r23 |
| Network and fabric clocks | 16.0 and 20.0 ns | fab_clk -0.220 ns at ss after routing (AHB address into the read data, the flow's report on the extracted layout); net_clk met at placement | 874a7de, r22; 9d65b3c, r11 |
| Hold | 50 ps at ss and ff | met at ss in both modes; -0.013 ns at ff in func (4 scan paths) and -0.015 ns at ff in shift (7 input paths), after one delay cell on each hold miss of the global route. r22: -0.140 ns at ss | 94da1c9, r23 |
| Merge throughput | at least 1.0 event per cycle | 1.0, from all channels and from one channel alone | bd8dd88, bench `workload` |
| Sample to merge output | at most 12 cycles | 10 cycles, inside and across words | bd8dd88, bench `latency` |
| Size | about 36,000 cells (32,000 to 40,000), estimate | 97,906 cells, 84,325 without buffers, at synthesis; the plan is corrected to 98,000 from this netlist (specification, section 3.4) | bd8dd88, r18 |
| Starting utilization | 48% | 47.9% at the floorplan (r18); 48.1% on r17's final database (`scripts/check_floorplan.tcl`) | bd8dd88, r18; e46e401, r17 |
| Routing | no overflow, met1 to met4 | overflow 163,265 on r18's legal placement rebuilt at 5138016 (90,601 of it over the ring rows, the vertical layers at 97.7% of their resource) and 204,533 after the tree in r18; 205,550 after the tree in r22, with 839,191 violations after one detailed-route iteration and, at sign-off, 134,590 shorts and 197,482 DRC markers (r22). Unit regions and two other ring arrangements do not route either: the plan's columns with regions overflowed by 552,183 against 178,068 without them at global placement, and four rings along each of the north and south edges by 271,539 with the horizontal layers at 102.4% (record r20) | 874a7de, r22; 5138016 and d003554, r20 |
| Static IR drop | 3% per rail, 8 mW per SRAM (estimate) | 0.34% (6.1 mV) on VDD and 0.33% on VSS at 264.7 mW, with each met5 strap fed only at its two ends on the block edges, where the top level continues it; an estimate, since the SRAMs have typical views only | 874a7de, r22 with the feed points of 270aff7 |
| Merge-loop reserve | at least 1.6 ns of setup slack for the second stepping (review finding R8) | -1.338 ns from the pair results and -1.897 ns from the head flags on the routed base, extracted, at ss (`make -f flow/flow.mk merge_loop`); +0.378 and -0.207 ns after the tree with placement parasitics | 874a7de, r22; 5138016, r20 |
| Second stepping | an ECO of at most 300 cells on the routed base, equivalent to the patched RTL | 146 cells (7 flops) on r22's routed base; equiv, rtl, frozen, bench (with six rotation cases) and scan shift pass; the select loop misses by 2.68 to 3.55 ns on its route (-1.34 to -1.90 ns in the base), and the route, antenna, DRC, LVS, timing and electrical classes fail as in the base (record r22) | 874a7de with the ECO stage of 003cba0, r22 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 21 checks pass, and routing, antenna, drc, lvs, slack, clocks and electrical fail under their pending rows, all after a route that overflowed by 197,209 (record r23). `scan_clk` port skew fell from 3.907 to 1.281 ns and the SRAM tie slew of 32 ns is gone; the fabric read path fell to -5.484 ns | 94da1c9, r23 |

The bench, coverage (90% of lines and branches) and mutant checks of
`signoff` pass, with two mutants surviving (29 of 30 and 19 of 20 caught on the RTL of bd8dd88;
the specification, section 10, argues that neither can be seen at the
ports from a simulated start). The bench also passes on the synthesized
and final netlists of r17 from three random starts and from all ones. The
scan chains are stitched by location, and `scripts/scan_shift.sh` flushed
all eight chains (2,186 and 2,187 flops) of r22's final netlist; it fails
on a cut chain (run r08). `scripts/reset_sim.sh` found no control output
unknown after reset on r22's final netlist, and runs in CI on the
synthesized netlist. The open items, each with its figure, are listed in
`signoff/pending`.

## Release

Release 1.0 has not been made, because neither revision is signed off.
Run r23 is a whole `make signoff` from a clean clone (94da1c9): the base
ended in SIGNOFF OPEN with 21 checks passing and the second stepping in
SIGNOFF FAIL with 22, on the base's seven classes and on a pending row
that is now removed. The release runs below are those of r22.
`signoff run signoff/tsu.toml --release` on the base of run r22 ended in
SIGNOFF FAIL: 23 checks pass, and routing, antenna, drc, lvs, slack, clocks
and electrical fail, all of them after a route that overflows. The same run
on the second stepping (`signoff/tsu_eco.toml`, ECO stage of 003cba0) also
ended in SIGNOFF FAIL with 23 checks passing, on the same seven classes and
on the missing row of its figures in `runs/signoff.csv`. Each of them is
listed in `signoff/pending` with its figure and cause. The hand-off
views of both revisions build (`make`), but they come from these layouts.

## RTL freeze

The RTL is frozen as of commit bd8dd88. A later change to `rtl/` needs a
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
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and the sky130A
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
| `make sources` | the IR check's feed points at the ends of the met5 straps, written to `signoff/tsu_power.toml` from the power grid |
| `make eco` | the second stepping as an ECO on the routed base database, in `build/eco` (`make eco_bench`, `eco_scan`, `eco_count` and `eco_signoff` check it, `make eco_handoff` writes its views) |
| `make -f flow/flow.mk merge_loop MERGE_DB=...` | the worst setup slack of the merge unit's select loop from each group of its registers |
| `make -f flow/flow.mk usage USAGE_DB=...` | the global route's usage and overflow by area and layer of a routed database, with a picture (`congestion` routes it first, `cuts` counts the nets across each macro row and column) |

`.ci/run` took 9 min 57 s on 15 idle cores (commit 2d2b2b3), and 11 min 24 s at e372064 with two sign-off runs beside it. The flow
through global placement took 5 min 30 s, and the function checks of
`signoff` (lock, design, bench, coverage, mutants) ran beside it in 2 min
40 s. The early sign-off took 1 min 19 s, the ECO bench 1 min 35 s and its
refusal on the base RTL 36 s, and the reset, legalization, floorplan and
bad-input checks 57 s together. Before the function checks ran beside the
flow, CI took 28.6 min.
