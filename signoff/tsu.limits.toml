# ----------------------------------------------------------------------------
# tsu.limits.toml          Specification limits of the TSU block
# ----------------------------------------------------------------------------
kind = "block"
kit  = "sky130hd"

# A ceiling at twice the planned 90,000 cells (LINES = 2), because synthesis
# settings alone move the count by about half.
cells = 180000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 2.0

[timing]
max_delay_ns = 4.5

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 9.523
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "rx_clk*"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name     = "lane*"
modes    = ["func"]
input_ns = [1.2, 4.8]
against  = "pin"
driver   = "sky130_fd_sc_hd__buf_4"
load_ff  = 20

[[timing.port]]
name      = "fp_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
[[goal]]
figure = "bench_focal_cycles"
max    = 8.4

[[goal]]
figure = "bench_latency_cycles"
max    = 17

# The outline starts at 55% utilization of the core outside the macros and
# may grow in recorded steps, never past 6.5 mm2.
[[goal]]
figure = "die_area_um2"
max    = 6500000
