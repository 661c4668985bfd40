# Spetses-TSU base revision: limits from the specification

kind = "block"
kit = "sky130hd"
# cells: twice the planned size, which the first synthesis corrected to 98,000
cells = 196000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 12.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "net_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "ro_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "nt_*"
modes = ["func"]
input_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "trim_*"
modes = ["func"]
output_ns = [0.0, 5.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[[goal]]
figure = "bench_merge_events_per_cycle"
min = 1.0

[[goal]]
figure = "bench_sample_to_merge_cycles"
max = 12

# Outline at the starting utilization of 48%, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 5290000
