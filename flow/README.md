# tsu physical flow

`tsu` is laid out flat in sky130hd with eight ring SRAMs
(sky130_sram_2kbyte_1rw1r_32x512_8) and two header SRAMs
(sky130_sram_1kbyte_1rw1r_32x256_8). ORFS synthesizes the RTL, and the
scripts in `flow/scripts` take the netlist from floorplan to GDS.
Every stage writes its own database under `build/flow/results`.

## 1 Running the flow

The flow is run from the repository root with GNU make.

    make -f flow/flow.mk place       # synthesis through detailed placement
    make -f flow/flow.mk gds         # every stage to the GDS
    make -f flow/flow.mk handoff     # the GDS and the hand-off views (the default)
    make -f flow/flow.mk grt         # global route of the placement and pictures
    make -f flow/flow.mk gpl_grt     # early global route straight after global placement
    make -f flow/flow.mk ci          # synthesis through global placement, then the gate
    make -f flow/flow.mk check       # scripts/check_floorplan.tcl on the placed design
    make -f flow/flow.mk paths       # worst setup paths in the func mode, by unit and cause
    make -f flow/flow.mk cuts        # signal nets and vertical tracks across each macro row, and those nets by unit
    make -f flow/flow.mk gate_check  # setup slack of each clock gate's enable at ss, with sign-off's ss parasitics

A stage is rerun when the hash of its inputs changes (input database or
netlist, its script, the settings file, `load.tcl`, `report.tcl` and the SDC
files). The stamps are kept in `build/flow/stamps`. Each OpenROAD run uses
7 threads (`NUM_CORES`), and the detailed route `ROUTE_CORES` (the same
unless set on the command line). A trial floorplan is run in a build folder of its own, with
`FLOW_BUILD` and `FLOW_CONFIG` pointing at that folder and at a copy of
`config.mk`, so that its stamps hash its own settings.

The stages are listed below with their scripts and databases.

| Stage | Script | Output |
|-------|--------|--------|
| Synthesis (ORFS, slang) | `config.mk` | `1_synth.v` |
| Outline | `floorplan.tcl`, `scan_area.tcl` | `2_1_floorplan.odb` |
| SRAM placement, keep-outs | `macro_place.tcl` | `2_2_macros.odb` |
| Block pins | `pin_place.tcl` | `2_3_pins.odb` |
| Well taps | `tapcell.tcl` | `2_4_tapcell.odb` |
| Scan flops | `scan_replace.tcl` | `2_5_scan.odb` |
| Power grid | `pdn.tcl` | `2_6_pdn.odb` |
| Global placement | `global_place.tcl` | `3_1_gpl.odb` |
| Early global route | `global_route.tcl`, `fanout_tree.tcl` | `3_1_grt.odb` |
| Fanout trees, reset trees, electrical repair | `resize.tcl`, `fanout_tree.tcl`, `reset_tree.tcl` | `3_2_resize.odb` |
| Setup repair | `repair_timing.tcl` | `3_3_timing.odb` |
| Detailed placement, electrical repair on the legal placement | `detail_place.tcl` | `3_4_dpl.odb` |
| Scan chains, by location | `scan_stitch.tcl` | `3_5_scan.odb`, `3_5_scan.chains` |
| Clock trees, SRAM clock pins, test clock feed, setup and hold repair | `cts.tcl` | `4_1_cts.odb` |
| Hold repair in the scan shift mode | `shift_hold.tcl` | `4_2_shift.odb` |
| Global route | `route_global.tcl` | `5_0_grt.odb` |
| Hold cells and antenna repair on the global route | `route_antenna.tcl`, `routed.tcl`, `antenna.tcl` | `5_1_ant.odb` |
| Slew, capacitance and hold repair on the global route | `route_repair.tcl`, `routed.tcl` | `5_1_grt.odb` |
| Detailed route, antenna rounds with a detailed route each | `route_detail.tcl`, `antenna.tcl` | `5_2_route.odb` |
| Fillers, supply hookup, DEF, netlist, extraction | `final.tcl` | `6_final.odb`, `.def`, `.v`, `.spef` |
| GDS (KLayout) | `def2stream.py` of ORFS | `6_final.gds` |
| Hand-off views, one corner a session | `handoff.tcl` | `handoff/tsu.lef`, `tsu_slow.lib`, `tsu_fast.lib`, with copies of the GDS, netlist, SPEF and mode SDCs |
| Global route of the placement, pictures | `global_route.tcl` | `4_grt.odb` |
| Picture of the routed block (`make -f flow/flow.mk picture`) | `layout_picture.tcl` | `reports/6_final_layout.png` |
| Nets and vertical tracks across each macro row (`make -f flow/flow.mk cuts`, `CUTS_DB` defaults to `4_1_cts.odb`) | `cut_count.tcl` | `reports/cuts.txt` |
| The nets across each macro row by the units of their driver and loads (the same target) | `cut_units.tcl` | `reports/cut_units.txt` |

Synthesis uses ABC's delay script (`ABC_AREA` = 1) on Yosys's own adders,
without Yosys's first ABC pass (`-noabc`). Run r05 compares it with the
flow's default script and full-adder map, which gave 35% fewer cells but
long paths 9 to 18 ns slower before placement, because every adder became
a ripple chain of full-adder cells.

The clock tree stage takes the SRAM clock pins off the tree builder, which
would balance them on a tree of their own, and hangs each pin on the
nearest leaf net of its own clock after the tree is built. The SDC is then
read again with `clock_tree_built` set, so the port budgets count from the
built tree.

The SRAM Liberty and LEF are read from run-time copies in
`build/flow/macros`, made by `make_views.py`. The Liberty copy has no
0.04 ns transition limit on `addr0`, `addr1` and `wmask0`, and the LEF copy
gives every signal input an antenna gate area of 0.06 um2.

## 2 Outline

The core is sized for 48% utilization, counted as the standard-cell area
after `scan_replace` over the core area less each SRAM with a 20 um halo.
The height is 1.5 times the width. The scan area is measured in a scratch
session, because `scan_replace` picks larger twins than the plain flops
suggest (`sdfrbp_1` for `dfrtp_1`, `sedfxbp_1` for `edfxtp_1`).

The table below derives the outline of the present netlist (92,061 cells,
814,566 um2 after synthesis, RTL of commit bb4dee4).

| Quantity | Value |
|----------|-------|
| Scan netlist cell area | 966,683 um2 |
| SRAM area | 2,657,733 um2 |
| SRAM area with 20 um halo | 3,095,800 um2 |
| Core area, 966,683 / 0.48 + 3,095,800 | 5,109,724 um2 |
| Core width, (5,109,724 / 1.5)^0.5 | 1,845.7 um |
| Core, snapped to sites and rows | 1,845.98 x 2,771.68 um |
| Die, 10 um margin | 1,865.98 x 2,791.68 um |

The SRAM arrangement alone needs a core of 1,669 um by 2,504 um, so the
cell area sets the outline.

## 3 SRAM placement

The rings are placed in two columns and four rows. Column A holds channels
0, 2, 4 and 6, column B channels 1, 3, 5 and 7. The header SRAMs share the
central band and sit at its west end, so the coincidence and readout logic
keeps the east end of the band beside its 197 pins. Port 0 (left and bottom
edges) faces the front ends on the west side, and port 1 (top and right
edges) faces the readout path in the central band, which is why the two
northern rows are mirrored.

Every SRAM edge carries pins, so no SRAM is flush with the core edge. The
margins below are derived from the signals that run along each channel,
at about 2 usable tracks per um on met1 and met3 (horizontal) and 1.6 on
met2 and met4 (vertical).

| Channel | Setting | Signals along it | Width |
|---------|---------|------------------|-------|
| Between rows of one half | `ROW_CHANNEL` | read bus of the outer row (2 x 35), write bus of the inner odd channel (43) | 80 um |
| North and south strips | `NORTH_STRIP`, `SOUTH_STRIP` | write bus of the outer rows (2 x 43), interface and test logic | 80 um |
| Between columns | `COLUMN_CHANNEL` | outer row read data toward the band (70), odd channel write bus (43) | 80 um |
| East strip | `EAST_STRIP` | port 1 address and select of column B (6 pins), 20 um halo | 40 um |
| West strip | remainder | front ends, merge queues, vertical buses | 392 um |

The west strip is wider than the front ends need (about 0.25 mm2 of cells),
but it carries every vertical bus between the front ends and the band. Up
to commit 3997010 these were the transport buses (4 x 162 bits from each
half), a 240-bit time broadcast, the channel settings and the write counts
toward the readout, about 1,100 vertical tracks across the top and bottom
edges of the band. At 2.4 vertical tracks per um after the router's
reserve, the west strip offers 940 and all three vertical corridors
together 1,220. Moving width from the west strip into the channels
therefore raised the overflow, as the early routes in the table below
show. Since that commit a front end sends 42 bits and the broadcast is
gone, so about 380 wires cross each band edge (4 x 42 transport, 4 x 33
write counts, 4 x 20 settings).

Over the rings, 72% of the overflowing vertical wires belonged to unnamed
logic nets. The placer had spread band logic into the horizontal channels,
so these nets crossed the ring rows. With `CHANNEL_BLOCKAGE`, soft
blockages cover every horizontal channel and strip across both ring
columns, which keeps that logic in the band and the west strip and leaves
the channels to the ring ports.

The table below gives the early route (10 overflow iterations) of each
floorplan on the netlist of commit cdc6f48 (run r04).

| Floorplan | met1 | met2 | met3 | met4 | Total | Wire length |
|-----------|------|------|------|------|-------|-------------|
| 80 um channels, 392 um west strip | 6,794 | 92,640 | 2,926 | 37,629 | 139,989 | 11.95 m |
| Column channel 160, east strip 60, row channels and strips 100, 40 um mouth blockages, west strip 290 | 31,055 | 102,859 | 10,567 | 42,792 | 187,273 | 12.29 m |
| 80 um channels with `CHANNEL_BLOCKAGE` | 16,497 | 56,066 | 9,526 | 19,352 | 101,441 | 10.93 m |

The SRAM tops are moved to 0.8 um above a multiple of 6.9 um, the offset at
which these SRAMs routed without overflow. Rows within 20 um of an SRAM are
cut, so no cell or tap lies in the halo, and soft blockages cover the
column channel beside each ring row and the gap between the header SRAMs.
`MOUTH_LENGTH` adds soft blockages at the west mouth of each horizontal
channel and where it crosses the column channel, and is 40 um at present.
With `CHANNEL_BLOCKAGE` the placer packs the band and the west strip to a
uniform 81% (71% without), counting the one-site padding.

`CHANNEL_BLOCKAGE` is 0 at present. On the netlist of 6a3556e, with repair
and a global route of the legal placement (run r15), the blocked channels
routed with 246,373 overflow and the open ones with 258,059, both far from
zero. With the open channels and the placer's routability- and
timing-driven modes (`GPL_ROUTABILITY_DRIVEN`, `GPL_TIMING_DRIVEN`) the
placement reached -1.567 ns after the flow's repair and 162,125 overflow.
The blocked channels were not tried with those modes. The timing-driven pass is a second global placement after the
reset and scan enable trees are built on the first, because its repair
inside the placer stalls on nets of thousands of loads. It keeps the
buffers of that repair, and global placement takes about 85 minutes with
7 threads. CI places without it (`scripts/ci.sh`).

The placed SRAMs of the present run are listed below (lower left corner,
um).

| Instance | Orientation | x | y |
|----------|-------------|---|---|
| g_ch[0].u_ring.u_sram | MX | 400.27 | 2323.71 |
| g_ch[1].u_ring.u_sram | MX | 1162.95 | 2323.71 |
| g_ch[2].u_ring.u_sram | MX | 400.27 | 1834.11 |
| g_ch[3].u_ring.u_sram | MX | 1162.95 | 1834.11 |
| g_ch[4].u_ring.u_sram | R0 | 400.27 | 584.95 |
| g_ch[5].u_ring.u_sram | R0 | 1162.95 | 584.95 |
| g_ch[6].u_ring.u_sram | R0 | 400.27 | 88.55 |
| g_ch[7].u_ring.u_sram | R0 | 1162.95 | 88.55 |
| g_hdr[0].u_hdr.u_sram | R0 | 400.23 | 1218.03 |
| g_hdr[1].u_hdr.u_sram | R0 | 940.27 | 1218.03 |

## 4 Pins

Signal pins are on met3 (east and west) and met2 (north and south), and
signals are routed on met1 to met4. Each edge holds its pins in bus order,
as the table below lists.

| Edge | Pins | Placement |
|------|------|-----------|
| West | `smp_data[191:0]` | 48 bits beside each ring row, channel 0 at the north |
| West | `smp_valid`, `core_clk` | middle of the central band |
| East | `link_in_*`, `link_out_*`, `ro_*` | 600 um span centred on the band |
| North | `nt_*`, `net_clk`, `net_rst_n`, `trim_word`, `ahb_*`, `fab_clk`, `fab_rst_n` | above the west strip |
| South | `core_rst_n`, `scan_clk`, `test_mode`, `scan_en`, `scan_in`, `scan_out` | below the west strip |

The strips along the north and south edges over the rings are kept free of
logic, so pins there had nets of about 1 mm to the west strip or the band.
Since commit 45aebb8 the pins of those two edges lie between 20 um from the
corner and the west edge of the rings.

The sides are also given in `config.mk` (`PINS_WEST` and so on), which
`scripts/check_floorplan.tcl` holds the placed design to.

## 5 Power grid

The block supplies are VDD and VSS, and their pins are the met5 straps. The
SRAM rings (`vccd1`, `vssd1`) are reached by the met5 straps, which run on
over the SRAMs and drop vias onto the met4 sides of the rings.

| Layer | Width | Pitch | Use |
|-------|-------|-------|-----|
| met1 | 0.48 um | 2.72 um | cell rails |
| met4 | 1.60 um | 27.14 um | vertical straps, cut at the SRAMs |
| met5 | 1.60 um | 27.20 um | horizontal straps and block pins |

The static drop limit is 3% per rail, with 8 mW for each SRAM.

## 6 Constraints

One SDC is written for each timing mode, and a third one for the flow.

| File | Use | Test inputs |
|------|-----|-------------|
| `tsu_func.sdc` | sign-off, functional mode | `test_mode` = 0, `scan_en` = 0 |
| `tsu_shift.sdc` | sign-off, scan shift | `test_mode` = 1, `scan_en` timed on `scan_clk` |
| `tsu_flow.sdc` | placement and repair | both free, `scan_clk` exclusive with the functional clocks, fanout 24 |

The crossings are bounded to 12.0 ns with `set_max_delay
-ignore_clock_latency`, and their hold checks are removed, as the table
below lists. Each names its registers by their leaf pins.

| Crossing | From | To |
|----------|------|----|
| Network snapshot | `u_netcap.snap_*` | `u_timebase` |
| AHB request | `u_ahb.req_*` | `u_regs` |
| AHB acknowledge | `u_regs.ack_*` | `u_ahb` |
| Reset views | domain resets | `u_clkctl.u_*_ok_*.u_stage1/D` |
| `TB_CTRL.K` | `u_regs.tb_k` | `u_netcap.g_k*.u_sync.u_stage1/D` |

Every input is driven by sky130_fd_sc_hd__buf_4. The clock ports get that
driver in the sign-off modes only, because repair in the flow would
otherwise recompute the 11,000-load `core_clk` net at every step.

The resets are bounded the same way from their ports. The SRAM address and
mask pins are held to the design limit of 1.0 ns, since the run-time
Liberty drops the kit's 0.04 ns limit.

## 7 Scan

`scan_replace` swaps every flop for its scan twin. Until the chains are
stitched by location after placement, each scan flop shifts into itself
(Q to SCD) and every SCE is on `scan_en`, so the enable tree is built and
timed as in the final design.

`repair_design` stalls in the wire estimates of wide nets. Before it runs,
`fanout_tree.tcl` gives every net with more than 200 loads (`scan_en`,
`core_rst_int_n`) a placed buffer tree, and `tsu_flow.sdc` bounds the
fanout to 24, so that the remaining wide nets are split first.

The timing-driven placement runs its own `repair_design`, which takes
those trees out again and buffers the nets as chains: in r27 the core
reset reached the timebase through 11 buffers in series, each driving 12
to 24 loads and the next, 10.7 ns at ss, and recovery failed by 1.022 ns
after routing. `reset_tree.tcl`, at the start of `resize.tcl`, removes
every buffer below a net whose buffer cone ends in more than 200 loads,
most of them reset or scan-enable pins, and builds the tree again on the
placed loads: levels of buf_8 in tiles of 50, 200 and 800 um, at most 24
loads each, up to a top level of at most 16, and one buf_16 root at its
centre. Gate loads (the channels' reset gates) hang on the root and skip
the levels, and a driver that is a gate moves beside its root, with the
placer's buffers on its inputs removed, so that `repair_design` buffers
the long wires as lines of one load. Nets are taken smallest first, so
that each channel's reset gate has its place before the core reset's
tree is built. On r27's placement the worst recovery path with ideal
clocks went from +1.238 ns (the chain) to +3.371 ns, and after the tree
from +0.807 to +2.553 ns (run r30).

`scan_stitch.tcl` makes its nets after that repair, so it runs
`repair_design` once more: in r27 the net from chain 0's last register to
the buffer of `scan_out[0]` crossed the die unbuffered (854.8 fF, 11.9 ns
of slew at ss). On r30 the second repair buffered 96 nets with 328
buffers.

Under `scan_clk` the register tree of `core_clk` lands about 5 ns after
the network and fabric trees (8.9 ns against 3.8 ns at the slow corner in
r17), so every capture from those domains into the core misses hold in
`shift`. `shift_hold.tcl` therefore repairs hold in a session that reads
`tsu_shift.sdc` alone, after the functional repair of the tree stage. On
r18's tree it inserted 613 buffers and took the shift hold slack from
-3.306 to +0.050 ns. The functional setup slack fell from -1.799 to
-2.145 ns, because a hold buffer on `ro_ready` for the shift input window
lies on the readout gate's enable, which the early gate clock already
makes critical (`clock_gate_skew` in `signoff/pending`).

The tree builder balances the gated branches coarsely. On r22's tree the
readout's gated registers were clocked 1.2 ns ahead of the ungated ones at
the slow corner, and channel 7's 1.0 ns ahead, which broke the port skew
of `core_clk`. `cts.tcl` therefore puts clkbuf_2 cells ahead of each clock
gate until its registers' mean arrival is within 0.15 ns of the register
tree's (`clock_balance.tcl`). The gate is then clocked later, which also
gives its enable more time. In the same way `shift_hold.tcl` puts
clkdlybuf4s50_1 cells on the `scan_clk` inputs of the network and fabric
clock muxes, whose trees landed 3.9 ns ahead of the core registers' mean in
`shift`. The functional clocks do not pass through those cells. Tried on
r22's tree, the readout gate took 7 buffers and channel 7's gate 4, and
the two muxes 5 and 4 delay cells. A cell is added only while the last
cell's step keeps the branch within the tolerance past its target. The two
test clock branches stop 0.3 to 0.9 ns ahead of the core mean, inside the
1.2 ns of port skew that `shift` allows: moved to the mean itself (r23),
they made the AHB inputs miss hold in `shift`, and the hold cells that
followed cost the functional read path 2.6 ns. On r24's tree they took 4
and 3 cells and landed 0.58 and 0.83 ns ahead of the mean.

## 8 Repair and global route

`repair_design` runs with 20% slew and capacitance margins. An SRAM output
may drive only 27.6 fF, and `repair_design` holds every segment of a net to
its driver's limit, so it had strung a repeater every 100 um or so along
the read data (2,815 buffers on 313 nets in r11, about 0.2 ns each).
`resize.tcl` therefore puts a buf_8 at each of the 320 SRAM outputs first,
which takes the long wire alone. Setup repair is
a stage of its own and is bounded, because unbounded it had not finished
its first pass after an hour. It visits the worst `REPAIR_TNS_PERCENT` of
the failing endpoints (10%) with at most `REPAIR_TIMING_PASSES` passes
each (3).

Signals are routed on met1 to met4 and clocks on met3 and met4. The global
router keeps the reserve below on each layer, set in the route stage only,
since the placer would inflate the cells by the same factors.

| Layer | Direction | Reserve |
|-------|-----------|---------|
| met1 | horizontal | 0.45 |
| met2 | vertical | 0.35 |
| met3 | horizontal | 0.10 |
| met4 | vertical | 0.10 |

The router's overflow repair is capped at `GRT_ITERATIONS` (10). Each
iteration takes one to two minutes at this size, and every overflow figure
in this file was taken with the same cap.

After the clock tree, three stages route globally and repair, each in a
session of its own:

1. `route_global.tcl` routes and writes `5_0_grt.odb`. In the session
   that made the route, `repair_design` had not ended its first thousand
   nets after 4 minutes; from the database it repaired 36,000 in less
   than 2 (record r32).
2. `route_antenna.tcl` adds the hold cells and runs antenna repair
   (`antenna.tcl`), five iterations, into `5_1_ant.odb`.
3. `route_repair.tcl` runs the repairs that `GRT_REPAIR` lists
   (`routed.tcl`) once: `repair_design` with slew and capacitance margins
   of `GRT_SLEW_MARGIN` and `GRT_CAP_MARGIN` (10%), and hold. It writes
   `5_1_grt.odb`. In the antenna round's session the incremental route
   stopped with EST-0104 before `repair_design`; with the repairs ahead
   of the antenna round, the round's legalization failed (DPL-0036); and
   with a 40% slew margin and a second `repair_design`, the incremental
   route sent some repaired nets on detours of over 0.5 pF (record r32).
   The nets that the repairs route again are left to the detailed
   route's antenna rounds.

Every repair runs on the global route's parasitics, in incremental
routing. `repair_timing -hold` had not ended its first pass after 20 minutes on
r22's route, so each endpoint that misses the hold margin gets one
dlygate4sd1_1 ahead of it, where its setup slack is at least 2 ns.

Antenna repair adds jumpers and diodes, with a ratio margin of
`ANTENNA_MARGIN` (30%), since the detailed route's wires come out longer
than the global route's. Every placed cell is locked while it runs, so
only the diodes are legalized, and its incremental route may leave
congestion, as the stage's route does. After the detailed route, rounds
of three iterations and a new detailed route follow while
`check_antennas` still finds nets and a round still changes something, up
to `DROUTE_ANTENNA_ROUNDS` (3). The ECO stage runs one round after its
detailed route, and keeps its diodes only if they fit in the cells that
the ECO may still change (`ECO_COUNT_LIMIT`, 300). The SRAM LEF copies give
every macro input a gate area, so nets into the macros are repaired like
any other.

`DROUTE_END_ITER` is the last detailed-route iteration, counted from 0. In
r17 the first iteration took 1 hour 30 minutes on 12 threads and left
838,240 violations, and the second took 1 hour 20 minutes and left
460,764. Detailed routing runs on `ROUTE_CORES` threads (14), the other
stages on `NUM_CORES` (7). A stage's stamp hashes the SDC files, so any
change to the constraints reruns every stage from the floorplan.

The early route (`gpl_grt`) judges a floorplan straight after global
placement. It builds the same fanout trees as `resize.tcl` and legalizes
them first, because a tree buffer left on an SRAM stops the router
(GRT-0229). Both route stages write `<stage>_layout.png` and
`<stage>_congestion.png` (1000 pixels wide) and the routing heat map per
gcell as `<stage>_congestion.csv` in `build/flow/reports`.

`make paths` lists the worst setup paths at the slow corner with
`tsu_func.sdc`, grouped by start unit, end unit and cause. A path counts as
wire-bound when its net delays exceed a quarter of its arrival.
