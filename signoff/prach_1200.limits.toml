# ==============================================================
# prach_1200.limits.toml  Sign-off limits of the 1.2 GHz grade
# ==============================================================

kind = "block"
kit = "asap7"
cells = 100000                       # planned size; synthesis may reach 1.5 times this

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833                    # 1.2 GHz core
uncertainty_ns = [0.008, 0.028]      # hold, setup

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0                      # 250 MHz AHB-Lite fabric clock
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                     # 100 MHz scan shift
uncertainty_ns = [0.008, 0.028]

# Port budgets: 40% and 45% of the core period, as at 1.0625 GHz
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_ifft_busy_pct"       # FIGURE ifft_busy_pct, sustained workload
min = 95.0

[[goal]]
figure = "bench_max_short_latency_cycles"   # FIGURE short_latency_cycles, one short root, IFFT free
max = 1500

# Outline of the 1.0625 GHz grade, kept for a drop-in replacement
[[goal]]
figure = "die_area_um2"              # die 262.224 x 165.510 um
max = 43401

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power at full access rate, scaled with the clock from 2.0 and 1.2 mW at 1.0625 GHz
[power]
macro_mw.fakeram_256x64 = 2.26
macro_mw.fakeregfile_128x64 = 1.36
macro_mw.fakeregfile_64x64 = 1.36
