# ============================================================================
# tsu.toml : sign-off configuration of the base revision
# ============================================================================

include = "signoff/tsu.limits.toml"
design  = "designs/tsu.json"
patience = 4

# A run of the flow in another folder is judged with -D results=FOLDER.
[vars]
results = "build/flow/results"

[files]
synth = "$results/1_synth.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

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
