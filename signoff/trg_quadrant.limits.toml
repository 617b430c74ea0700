# ------------------------------------------------------------------
# trg_quadrant.limits.toml          Partition limits from the specification
# ------------------------------------------------------------------
kind = "block"
kit  = "sky130hd"

# Twice the planned 15,000 cells
cells = 30000

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name           = "*"
modes          = ["shift", "capture"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.375]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "met4"
top_supply_layer = "met4"

# Outline at RTL freeze: 50% utilisation of the frozen partition, whose
# routed standard cells with taps take about 208,600 um2, plus the core
# inset, which is about 649 x 649 um
[[goal]]
figure = "die_area_um2"
max    = 421000
