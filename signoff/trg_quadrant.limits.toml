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
