# ------------------------------------------------------------------
# trg_quadrant.toml                 Partition sign-off configuration
# ------------------------------------------------------------------
include = "signoff/trg_quadrant.limits.toml"
design  = "designs/trg_quadrant.json"

[files]
synth = "build/trg_quadrant/results/1_2_yosys.v"
odb   = "build/trg_quadrant/results/6_final.odb"
gds   = "build/trg_quadrant/results/6_final.gds"

# The partition holds no memory, but the top's bench that tests it in
# place needs the state SRAM's model
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# ---- Modes -------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/trg_quadrant/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trg_quadrant/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/trg_quadrant/capture.sdc"]

# ---- Port budgets ------------------------------------------------
# One set for all four placements, derived in the floorplan document
[[timing.port]]
name      = "*"
input_ns  = [0.0, 6.25]
output_ns = [0.0, 6.25]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# ---- Scan --------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops at the floorplan and are stitched into four chains after global placement"
