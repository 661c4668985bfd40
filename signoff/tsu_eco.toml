# ============================================================================
# tsu_eco.toml : sign-off configuration of the second stepping (ECO)
# ============================================================================

# tsu_power.toml holds the feed points of the IR check (make sources)
include = ["signoff/tsu_eco.limits.toml", "signoff/tsu_power.toml"]
design  = "designs/tsu_eco.json"
patience = 4

# The ECO's own folder is judged with -D eco=FOLDER, and its start with
# -D start=DATABASE.
[vars]
eco   = "build/eco"
start = "build/flow/results/6_final.odb"

# files.synth is the synthesis of the patched RTL, which equiv compares
# with the ECO's netlist.
[files]
synth = "$eco/flow/results/1_synth.v"
odb   = "$eco/results/6_eco.odb"
gds   = "$eco/results/6_eco.gds"

# ---- what the ECO leaves as it was
# The new flops of the last tie winner join an existing clock leaf.
[frozen]
start  = "$start"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
except = ["u_merge.tie_ge*"]
reason = "the seven flops of the last tie winner (a thermometer code) are new sinks of the merge unit's clock leaf; met5 and via4 carry only the power grid"

# ---- directed cases of the rotating tie priority
[[extra_bench]]
top       = "tsu_tb"
files     = ["build/eco/src/patched/model/tsu_model.sv", "build/eco/src/patched/tb/tsu_tb.sv"]
inc       = ["tests/cases"]
timescale = "1ns/1ps"
plusargs  = ["+test=rotation +case=pair +stepping=2", "+test=rotation +case=three +stepping=2",
             "+test=rotation +case=eight +stepping=2", "+test=rotation +case=reset +stepping=2",
             "+test=rotation +case=disable +stepping=2", "+test=rotation +case=wrap +stepping=2"]

# ---- directed port cases of the request, snapshot and SCRATCH rules
[[extra_bench]]
top       = "tsu_cases_tb"
files     = ["build/eco/src/patched/model/tsu_model.sv", "tests/cases/port_cases_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+case=replay", "+case=replay_ack", "+case=snap_step", "+case=scratch_raw"]

# ---- the ECO's size (specification, section 9)
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 300

# ---- timing modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/tsu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/tsu_shift.sdc"]

# ---- memories
# The LEF copies add an antenna gate area to every signal input, which the
# kit's LEF lacks, so the router protects those pins (flow/scripts/make_views.py).
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["model/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name   = ["g_ch*.u_ring.u_sram/addr0*", "g_ch*.u_ring.u_sram/addr1*", "g_ch*.u_ring.u_sram/wmask0*",
          "g_hdr*.u_hdr.u_sram/addr0*", "g_hdr*.u_hdr.u_sram/addr1*", "g_hdr*.u_hdr.u_sram/wmask0*"]
reason = "the kit's 0.04 ns transition limit on SRAM address and mask pins is met by no cell; they are held to the SDC's 1.0 ns"

# ---- ports without a budget in the specification
# Clocks, resets and test inputs in func, and every port in shift, where the
# tester drives and strobes the ports 8 ns from the scan clock.
[[timing.port]]
name     = "*"
modes    = ["func"]
driver   = "sky130_fd_sc_hd__buf_4"
load_ff  = 10

[[timing.port]]
name      = "ro_*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "link_*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# ---- scan
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "link_in_data[36]", "link_in_data[37]",
          "link_in_data[38]", "link_in_data[39]", "link_in_data[40]",
          "link_in_data[41]", "link_in_data[42]", "link_in_data[43]",
          "link_in_data[44]", "link_in_data[45]", "link_in_data[46]",
          "link_in_data[47]", "link_in_data[48]", "link_in_data[49]",
          "link_in_data[50]", "link_in_data[51]", "link_in_data[52]",
          "link_in_data[53]", "link_in_data[54]", "link_in_data[55]",
          "link_in_data[56]", "link_in_data[57]", "link_in_data[58]",
          "link_in_data[59]", "link_in_data[60]", "link_in_data[61]",
          "link_in_data[62]", "link_in_data[63]"]
reason = "ahb_htrans[0] only tells SEQ from NONSEQ, which are served alike, and a remote primitive carries its coincidence time in link_in_data[35:0] alone (interface specification, section 6)"

# ---- clock-domain crossings (specification, section 2.5)
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.req_tgl", "u_regs.ack_tgl", "u_netcap.snap_tgl", "u_clkctl.g_domain[*].rst_int_q"]
reason = "request, acknowledge and snapshot toggles, and each domain's internal reset as seen by the other domains, through two stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.tb_k"]
reason = "each bit of TB_CTRL.K passes its own synchronizer into the network domain; while a change of K arrives, K can read a mix of old and new bits for a cycle, and the snapshot spacing of four network cycles keeps the snapshots of those cycles apart"

[[crossing]]
scheme = "qualified"
from   = ["u_netcap.snap_sec", "u_netcap.snap_cyc"]
reason = "snapshot held in the network domain for at least four network cycles (64 ns), no snapshot being taken within three cycles of the one before; the timebase copies it one core cycle after its toggle has left the two-stage synchronizer, at most 48 ns after the toggle"

[[crossing]]
scheme = "other"
from   = ["u_ahb.req_write", "u_ahb.req_addr", "u_ahb.req_wdata"]
reason = "address and write flag are taken in the address phase, a fabric cycle before the toggle, and the register file copies them every cycle; the write data is launched with the toggle and read only in the cycle that executes the request, one core cycle after the toggle has left the two-stage synchronizer; all three are held until the acknowledge and bounded to 12.0 ns, so each has a receiving cycle less the clock skew"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata"]
reason = "read data held in the core domain until the acknowledge toggle has passed the AHB slave's synchronizer"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["core_rst_n", "net_rst_n", "fab_rst_n"]
to     = ["u_clkctl.g_domain[*].hold_count", "u_clkctl.g_domain[*].rst_int_q"]
reason = "the port reset clears the hold counter and the internal reset at once; both move only while the release synchronizer's output is high, so the reset's release never meets their clock"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "net_rst_n", "fab_rst_n"]
reason = "each port reset is released through its domain's two-stage synchronizer"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "net_rst_n", "fab_rst_n"]
reason = "in test_mode the port resets drive the registers directly, and the tester holds them inactive while it shifts"
