# ------------------------------------------------------------------
# kylite_trg.limits.toml            Top-level limits from the specification
# ------------------------------------------------------------------
kind = "block"
kit  = "sky130hd"

# Twice the planned 12,000 cells
cells = 24000

[timing]
max_delay_ns = 12.5

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name           = "*"
modes          = ["shift", "capture"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.375]

# Port budgets in functional mode
[[timing.port]]
name     = "pix_*"
modes    = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name      = "trig_*"
modes     = ["func"]
output_ns = [0.0, 6.25]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drive and load of every port
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# Latency and sustained frame rate from the top-level testbench
[[goal]]
figure = "bench_max_latency_cycles"
max    = 24

[[goal]]
figure = "bench_frame_cycles"
max    = 200

# Outline at RTL freeze: the L of 2870 x 2615 um that the four partitions
# at 50% utilisation, their channels, the SRAM arms and the notch give
[[goal]]
figure = "die_area_um2"
max    = 7505050
