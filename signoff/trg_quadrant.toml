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
# One set for all four placements, derived in the specification, section 7.4
[[timing.port]]
name      = "*"
input_ns  = [0.0, 6.25]
output_ns = [0.0, 6.25]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# ---- Power -------------------------------------------------------
# The top joins the partition's met4 straps from its own met5 straps in a
# macro grid that has a via stack at every crossing, so each strap is fed
# at every crossing of its net, given in the coordinates of the NW
# placement (R0). The drop along the top's met5 belongs to the top's
# share of the limit. The lists are written by
# scripts/quadrant_power_sources.py from the top's floorplan database.
[power]
sources.VDD = [
  ["met4", 54.28, 17.00], ["met4", 54.28, 44.20], ["met4", 54.28, 71.40], ["met4", 54.28, 98.60],
  ["met4", 54.28, 125.80], ["met4", 54.28, 153.00], ["met4", 54.28, 180.20], ["met4", 54.28, 207.40],
  ["met4", 54.28, 234.60], ["met4", 54.28, 261.80], ["met4", 54.28, 289.00], ["met4", 54.28, 316.20],
  ["met4", 54.28, 343.40], ["met4", 54.28, 370.60], ["met4", 54.28, 397.80], ["met4", 54.28, 425.00],
  ["met4", 54.28, 452.20], ["met4", 54.28, 479.40], ["met4", 54.28, 506.60], ["met4", 54.28, 533.80],
  ["met4", 54.28, 561.00], ["met4", 54.28, 588.20], ["met4", 54.28, 615.40], ["met4", 54.28, 642.60],
  ["met4", 108.56, 17.00], ["met4", 108.56, 44.20], ["met4", 108.56, 71.40], ["met4", 108.56, 98.60],
  ["met4", 108.56, 125.80], ["met4", 108.56, 153.00], ["met4", 108.56, 180.20], ["met4", 108.56, 207.40],
  ["met4", 108.56, 234.60], ["met4", 108.56, 261.80], ["met4", 108.56, 289.00], ["met4", 108.56, 316.20],
  ["met4", 108.56, 343.40], ["met4", 108.56, 370.60], ["met4", 108.56, 397.80], ["met4", 108.56, 425.00],
  ["met4", 108.56, 452.20], ["met4", 108.56, 479.40], ["met4", 108.56, 506.60], ["met4", 108.56, 533.80],
  ["met4", 108.56, 561.00], ["met4", 108.56, 588.20], ["met4", 108.56, 615.40], ["met4", 108.56, 642.60],
  ["met4", 162.84, 17.00], ["met4", 162.84, 44.20], ["met4", 162.84, 71.40], ["met4", 162.84, 98.60],
  ["met4", 162.84, 125.80], ["met4", 162.84, 153.00], ["met4", 162.84, 180.20], ["met4", 162.84, 207.40],
  ["met4", 162.84, 234.60], ["met4", 162.84, 261.80], ["met4", 162.84, 289.00], ["met4", 162.84, 316.20],
  ["met4", 162.84, 343.40], ["met4", 162.84, 370.60], ["met4", 162.84, 397.80], ["met4", 162.84, 425.00],
  ["met4", 162.84, 452.20], ["met4", 162.84, 479.40], ["met4", 162.84, 506.60], ["met4", 162.84, 533.80],
  ["met4", 162.84, 561.00], ["met4", 162.84, 588.20], ["met4", 162.84, 615.40], ["met4", 162.84, 642.60],
  ["met4", 217.12, 17.00], ["met4", 217.12, 44.20], ["met4", 217.12, 71.40], ["met4", 217.12, 98.60],
  ["met4", 217.12, 125.80], ["met4", 217.12, 153.00], ["met4", 217.12, 180.20], ["met4", 217.12, 207.40],
  ["met4", 217.12, 234.60], ["met4", 217.12, 261.80], ["met4", 217.12, 289.00], ["met4", 217.12, 316.20],
  ["met4", 217.12, 343.40], ["met4", 217.12, 370.60], ["met4", 217.12, 397.80], ["met4", 217.12, 425.00],
  ["met4", 217.12, 452.20], ["met4", 217.12, 479.40], ["met4", 217.12, 506.60], ["met4", 217.12, 533.80],
  ["met4", 217.12, 561.00], ["met4", 217.12, 588.20], ["met4", 217.12, 615.40], ["met4", 217.12, 642.60],
  ["met4", 271.40, 17.00], ["met4", 271.40, 44.20], ["met4", 271.40, 71.40], ["met4", 271.40, 98.60],
  ["met4", 271.40, 125.80], ["met4", 271.40, 153.00], ["met4", 271.40, 180.20], ["met4", 271.40, 207.40],
  ["met4", 271.40, 234.60], ["met4", 271.40, 261.80], ["met4", 271.40, 289.00], ["met4", 271.40, 316.20],
  ["met4", 271.40, 343.40], ["met4", 271.40, 370.60], ["met4", 271.40, 397.80], ["met4", 271.40, 425.00],
  ["met4", 271.40, 452.20], ["met4", 271.40, 479.40], ["met4", 271.40, 506.60], ["met4", 271.40, 533.80],
  ["met4", 271.40, 561.00], ["met4", 271.40, 588.20], ["met4", 271.40, 615.40], ["met4", 271.40, 642.60],
  ["met4", 325.68, 17.00], ["met4", 325.68, 44.20], ["met4", 325.68, 71.40], ["met4", 325.68, 98.60],
  ["met4", 325.68, 125.80], ["met4", 325.68, 153.00], ["met4", 325.68, 180.20], ["met4", 325.68, 207.40],
  ["met4", 325.68, 234.60], ["met4", 325.68, 261.80], ["met4", 325.68, 289.00], ["met4", 325.68, 316.20],
  ["met4", 325.68, 343.40], ["met4", 325.68, 370.60], ["met4", 325.68, 397.80], ["met4", 325.68, 425.00],
  ["met4", 325.68, 452.20], ["met4", 325.68, 479.40], ["met4", 325.68, 506.60], ["met4", 325.68, 533.80],
  ["met4", 325.68, 561.00], ["met4", 325.68, 588.20], ["met4", 325.68, 615.40], ["met4", 325.68, 642.60],
  ["met4", 379.96, 17.00], ["met4", 379.96, 44.20], ["met4", 379.96, 71.40], ["met4", 379.96, 98.60],
  ["met4", 379.96, 125.80], ["met4", 379.96, 153.00], ["met4", 379.96, 180.20], ["met4", 379.96, 207.40],
  ["met4", 379.96, 234.60], ["met4", 379.96, 261.80], ["met4", 379.96, 289.00], ["met4", 379.96, 316.20],
  ["met4", 379.96, 343.40], ["met4", 379.96, 370.60], ["met4", 379.96, 397.80], ["met4", 379.96, 425.00],
  ["met4", 379.96, 452.20], ["met4", 379.96, 479.40], ["met4", 379.96, 506.60], ["met4", 379.96, 533.80],
  ["met4", 379.96, 561.00], ["met4", 379.96, 588.20], ["met4", 379.96, 615.40], ["met4", 379.96, 642.60],
  ["met4", 434.24, 17.00], ["met4", 434.24, 44.20], ["met4", 434.24, 71.40], ["met4", 434.24, 98.60],
  ["met4", 434.24, 125.80], ["met4", 434.24, 153.00], ["met4", 434.24, 180.20], ["met4", 434.24, 207.40],
  ["met4", 434.24, 234.60], ["met4", 434.24, 261.80], ["met4", 434.24, 289.00], ["met4", 434.24, 316.20],
  ["met4", 434.24, 343.40], ["met4", 434.24, 370.60], ["met4", 434.24, 397.80], ["met4", 434.24, 425.00],
  ["met4", 434.24, 452.20], ["met4", 434.24, 479.40], ["met4", 434.24, 506.60], ["met4", 434.24, 533.80],
  ["met4", 434.24, 561.00], ["met4", 434.24, 588.20], ["met4", 434.24, 615.40], ["met4", 434.24, 642.60],
  ["met4", 488.52, 17.00], ["met4", 488.52, 44.20], ["met4", 488.52, 71.40], ["met4", 488.52, 98.60],
  ["met4", 488.52, 125.80], ["met4", 488.52, 153.00], ["met4", 488.52, 180.20], ["met4", 488.52, 207.40],
  ["met4", 488.52, 234.60], ["met4", 488.52, 261.80], ["met4", 488.52, 289.00], ["met4", 488.52, 316.20],
  ["met4", 488.52, 343.40], ["met4", 488.52, 370.60], ["met4", 488.52, 397.80], ["met4", 488.52, 425.00],
  ["met4", 488.52, 452.20], ["met4", 488.52, 479.40], ["met4", 488.52, 506.60], ["met4", 488.52, 533.80],
  ["met4", 488.52, 561.00], ["met4", 488.52, 588.20], ["met4", 488.52, 615.40], ["met4", 488.52, 642.60],
  ["met4", 542.80, 17.00], ["met4", 542.80, 44.20], ["met4", 542.80, 71.40], ["met4", 542.80, 98.60],
  ["met4", 542.80, 125.80], ["met4", 542.80, 153.00], ["met4", 542.80, 180.20], ["met4", 542.80, 207.40],
  ["met4", 542.80, 234.60], ["met4", 542.80, 261.80], ["met4", 542.80, 289.00], ["met4", 542.80, 316.20],
  ["met4", 542.80, 343.40], ["met4", 542.80, 370.60], ["met4", 542.80, 397.80], ["met4", 542.80, 425.00],
  ["met4", 542.80, 452.20], ["met4", 542.80, 479.40], ["met4", 542.80, 506.60], ["met4", 542.80, 533.80],
  ["met4", 542.80, 561.00], ["met4", 542.80, 588.20], ["met4", 542.80, 615.40], ["met4", 542.80, 642.60],
  ["met4", 597.08, 17.00], ["met4", 597.08, 44.20], ["met4", 597.08, 71.40], ["met4", 597.08, 98.60],
  ["met4", 597.08, 125.80], ["met4", 597.08, 153.00], ["met4", 597.08, 180.20], ["met4", 597.08, 207.40],
  ["met4", 597.08, 234.60], ["met4", 597.08, 261.80], ["met4", 597.08, 289.00], ["met4", 597.08, 316.20],
  ["met4", 597.08, 343.40], ["met4", 597.08, 370.60], ["met4", 597.08, 397.80], ["met4", 597.08, 425.00],
  ["met4", 597.08, 452.20], ["met4", 597.08, 479.40], ["met4", 597.08, 506.60], ["met4", 597.08, 533.80],
  ["met4", 597.08, 561.00], ["met4", 597.08, 588.20], ["met4", 597.08, 615.40], ["met4", 597.08, 642.60]
]
sources.VSS = [
  ["met4", 27.14, 3.40], ["met4", 27.14, 30.60], ["met4", 27.14, 57.80], ["met4", 27.14, 85.00],
  ["met4", 27.14, 112.20], ["met4", 27.14, 139.40], ["met4", 27.14, 166.60], ["met4", 27.14, 193.80],
  ["met4", 27.14, 221.00], ["met4", 27.14, 248.20], ["met4", 27.14, 275.40], ["met4", 27.14, 302.60],
  ["met4", 27.14, 329.80], ["met4", 27.14, 357.00], ["met4", 27.14, 384.20], ["met4", 27.14, 411.40],
  ["met4", 27.14, 438.60], ["met4", 27.14, 465.80], ["met4", 27.14, 493.00], ["met4", 27.14, 520.20],
  ["met4", 27.14, 547.40], ["met4", 27.14, 574.60], ["met4", 27.14, 601.80], ["met4", 27.14, 629.00],
  ["met4", 81.42, 3.40], ["met4", 81.42, 30.60], ["met4", 81.42, 57.80], ["met4", 81.42, 85.00],
  ["met4", 81.42, 112.20], ["met4", 81.42, 139.40], ["met4", 81.42, 166.60], ["met4", 81.42, 193.80],
  ["met4", 81.42, 221.00], ["met4", 81.42, 248.20], ["met4", 81.42, 275.40], ["met4", 81.42, 302.60],
  ["met4", 81.42, 329.80], ["met4", 81.42, 357.00], ["met4", 81.42, 384.20], ["met4", 81.42, 411.40],
  ["met4", 81.42, 438.60], ["met4", 81.42, 465.80], ["met4", 81.42, 493.00], ["met4", 81.42, 520.20],
  ["met4", 81.42, 547.40], ["met4", 81.42, 574.60], ["met4", 81.42, 601.80], ["met4", 81.42, 629.00],
  ["met4", 135.70, 3.40], ["met4", 135.70, 30.60], ["met4", 135.70, 57.80], ["met4", 135.70, 85.00],
  ["met4", 135.70, 112.20], ["met4", 135.70, 139.40], ["met4", 135.70, 166.60], ["met4", 135.70, 193.80],
  ["met4", 135.70, 221.00], ["met4", 135.70, 248.20], ["met4", 135.70, 275.40], ["met4", 135.70, 302.60],
  ["met4", 135.70, 329.80], ["met4", 135.70, 357.00], ["met4", 135.70, 384.20], ["met4", 135.70, 411.40],
  ["met4", 135.70, 438.60], ["met4", 135.70, 465.80], ["met4", 135.70, 493.00], ["met4", 135.70, 520.20],
  ["met4", 135.70, 547.40], ["met4", 135.70, 574.60], ["met4", 135.70, 601.80], ["met4", 135.70, 629.00],
  ["met4", 189.98, 3.40], ["met4", 189.98, 30.60], ["met4", 189.98, 57.80], ["met4", 189.98, 85.00],
  ["met4", 189.98, 112.20], ["met4", 189.98, 139.40], ["met4", 189.98, 166.60], ["met4", 189.98, 193.80],
  ["met4", 189.98, 221.00], ["met4", 189.98, 248.20], ["met4", 189.98, 275.40], ["met4", 189.98, 302.60],
  ["met4", 189.98, 329.80], ["met4", 189.98, 357.00], ["met4", 189.98, 384.20], ["met4", 189.98, 411.40],
  ["met4", 189.98, 438.60], ["met4", 189.98, 465.80], ["met4", 189.98, 493.00], ["met4", 189.98, 520.20],
  ["met4", 189.98, 547.40], ["met4", 189.98, 574.60], ["met4", 189.98, 601.80], ["met4", 189.98, 629.00],
  ["met4", 244.26, 3.40], ["met4", 244.26, 30.60], ["met4", 244.26, 57.80], ["met4", 244.26, 85.00],
  ["met4", 244.26, 112.20], ["met4", 244.26, 139.40], ["met4", 244.26, 166.60], ["met4", 244.26, 193.80],
  ["met4", 244.26, 221.00], ["met4", 244.26, 248.20], ["met4", 244.26, 275.40], ["met4", 244.26, 302.60],
  ["met4", 244.26, 329.80], ["met4", 244.26, 357.00], ["met4", 244.26, 384.20], ["met4", 244.26, 411.40],
  ["met4", 244.26, 438.60], ["met4", 244.26, 465.80], ["met4", 244.26, 493.00], ["met4", 244.26, 520.20],
  ["met4", 244.26, 547.40], ["met4", 244.26, 574.60], ["met4", 244.26, 601.80], ["met4", 244.26, 629.00],
  ["met4", 298.54, 3.40], ["met4", 298.54, 30.60], ["met4", 298.54, 57.80], ["met4", 298.54, 85.00],
  ["met4", 298.54, 112.20], ["met4", 298.54, 139.40], ["met4", 298.54, 166.60], ["met4", 298.54, 193.80],
  ["met4", 298.54, 221.00], ["met4", 298.54, 248.20], ["met4", 298.54, 275.40], ["met4", 298.54, 302.60],
  ["met4", 298.54, 329.80], ["met4", 298.54, 357.00], ["met4", 298.54, 384.20], ["met4", 298.54, 411.40],
  ["met4", 298.54, 438.60], ["met4", 298.54, 465.80], ["met4", 298.54, 493.00], ["met4", 298.54, 520.20],
  ["met4", 298.54, 547.40], ["met4", 298.54, 574.60], ["met4", 298.54, 601.80], ["met4", 298.54, 629.00],
  ["met4", 352.82, 3.40], ["met4", 352.82, 30.60], ["met4", 352.82, 57.80], ["met4", 352.82, 85.00],
  ["met4", 352.82, 112.20], ["met4", 352.82, 139.40], ["met4", 352.82, 166.60], ["met4", 352.82, 193.80],
  ["met4", 352.82, 221.00], ["met4", 352.82, 248.20], ["met4", 352.82, 275.40], ["met4", 352.82, 302.60],
  ["met4", 352.82, 329.80], ["met4", 352.82, 357.00], ["met4", 352.82, 384.20], ["met4", 352.82, 411.40],
  ["met4", 352.82, 438.60], ["met4", 352.82, 465.80], ["met4", 352.82, 493.00], ["met4", 352.82, 520.20],
  ["met4", 352.82, 547.40], ["met4", 352.82, 574.60], ["met4", 352.82, 601.80], ["met4", 352.82, 629.00],
  ["met4", 407.10, 3.40], ["met4", 407.10, 30.60], ["met4", 407.10, 57.80], ["met4", 407.10, 85.00],
  ["met4", 407.10, 112.20], ["met4", 407.10, 139.40], ["met4", 407.10, 166.60], ["met4", 407.10, 193.80],
  ["met4", 407.10, 221.00], ["met4", 407.10, 248.20], ["met4", 407.10, 275.40], ["met4", 407.10, 302.60],
  ["met4", 407.10, 329.80], ["met4", 407.10, 357.00], ["met4", 407.10, 384.20], ["met4", 407.10, 411.40],
  ["met4", 407.10, 438.60], ["met4", 407.10, 465.80], ["met4", 407.10, 493.00], ["met4", 407.10, 520.20],
  ["met4", 407.10, 547.40], ["met4", 407.10, 574.60], ["met4", 407.10, 601.80], ["met4", 407.10, 629.00],
  ["met4", 461.38, 3.40], ["met4", 461.38, 30.60], ["met4", 461.38, 57.80], ["met4", 461.38, 85.00],
  ["met4", 461.38, 112.20], ["met4", 461.38, 139.40], ["met4", 461.38, 166.60], ["met4", 461.38, 193.80],
  ["met4", 461.38, 221.00], ["met4", 461.38, 248.20], ["met4", 461.38, 275.40], ["met4", 461.38, 302.60],
  ["met4", 461.38, 329.80], ["met4", 461.38, 357.00], ["met4", 461.38, 384.20], ["met4", 461.38, 411.40],
  ["met4", 461.38, 438.60], ["met4", 461.38, 465.80], ["met4", 461.38, 493.00], ["met4", 461.38, 520.20],
  ["met4", 461.38, 547.40], ["met4", 461.38, 574.60], ["met4", 461.38, 601.80], ["met4", 461.38, 629.00],
  ["met4", 515.66, 3.40], ["met4", 515.66, 30.60], ["met4", 515.66, 57.80], ["met4", 515.66, 85.00],
  ["met4", 515.66, 112.20], ["met4", 515.66, 139.40], ["met4", 515.66, 166.60], ["met4", 515.66, 193.80],
  ["met4", 515.66, 221.00], ["met4", 515.66, 248.20], ["met4", 515.66, 275.40], ["met4", 515.66, 302.60],
  ["met4", 515.66, 329.80], ["met4", 515.66, 357.00], ["met4", 515.66, 384.20], ["met4", 515.66, 411.40],
  ["met4", 515.66, 438.60], ["met4", 515.66, 465.80], ["met4", 515.66, 493.00], ["met4", 515.66, 520.20],
  ["met4", 515.66, 547.40], ["met4", 515.66, 574.60], ["met4", 515.66, 601.80], ["met4", 515.66, 629.00],
  ["met4", 569.94, 3.40], ["met4", 569.94, 30.60], ["met4", 569.94, 57.80], ["met4", 569.94, 85.00],
  ["met4", 569.94, 112.20], ["met4", 569.94, 139.40], ["met4", 569.94, 166.60], ["met4", 569.94, 193.80],
  ["met4", 569.94, 221.00], ["met4", 569.94, 248.20], ["met4", 569.94, 275.40], ["met4", 569.94, 302.60],
  ["met4", 569.94, 329.80], ["met4", 569.94, 357.00], ["met4", 569.94, 384.20], ["met4", 569.94, 411.40],
  ["met4", 569.94, 438.60], ["met4", 569.94, 465.80], ["met4", 569.94, 493.00], ["met4", 569.94, 520.20],
  ["met4", 569.94, 547.40], ["met4", 569.94, 574.60], ["met4", 569.94, 601.80], ["met4", 569.94, 629.00],
  ["met4", 624.22, 3.40], ["met4", 624.22, 30.60], ["met4", 624.22, 57.80], ["met4", 624.22, 85.00],
  ["met4", 624.22, 112.20], ["met4", 624.22, 139.40], ["met4", 624.22, 166.60], ["met4", 624.22, 193.80],
  ["met4", 624.22, 221.00], ["met4", 624.22, 248.20], ["met4", 624.22, 275.40], ["met4", 624.22, 302.60],
  ["met4", 624.22, 329.80], ["met4", 624.22, 357.00], ["met4", 624.22, 384.20], ["met4", 624.22, 411.40],
  ["met4", 624.22, 438.60], ["met4", 624.22, 465.80], ["met4", 624.22, 493.00], ["met4", 624.22, 520.20],
  ["met4", 624.22, 547.40], ["met4", 624.22, 574.60], ["met4", 624.22, 601.80], ["met4", 624.22, 629.00]
]

# ---- Structure ---------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["st_rd_data[14]", "st_rd_data[30]", "st_rd_data[46]", "st_rd_data[62]"]
reason = "the hit flag of each patch is written back for APB reads of the state memory, and the partition never reads the stored one"

# ---- Scan --------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops at the floorplan and are stitched into four chains after global placement"
