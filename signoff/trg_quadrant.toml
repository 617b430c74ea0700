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

# ---- Power -------------------------------------------------------
# The top joins the partition's met4 straps from its own met5 straps,
# which run east 27.2 um apart for each net and 13.6 um from the other, in
# a macro grid that has a via stack at every crossing. Each strap is
# fed there, at all 24 crossings of its net, from the south edge of the
# NW placement. The drop along the top's met5 belongs to the top's
# share of the limit.
[power]
sources.VDD = [
  ["met4", 54.28, 13.60], ["met4", 54.28, 40.80], ["met4", 54.28, 68.00], ["met4", 54.28, 95.20],
  ["met4", 54.28, 122.40], ["met4", 54.28, 149.60], ["met4", 54.28, 176.80], ["met4", 54.28, 204.00],
  ["met4", 54.28, 231.20], ["met4", 54.28, 258.40], ["met4", 54.28, 285.60], ["met4", 54.28, 312.80],
  ["met4", 54.28, 340.00], ["met4", 54.28, 367.20], ["met4", 54.28, 394.40], ["met4", 54.28, 421.60],
  ["met4", 54.28, 448.80], ["met4", 54.28, 476.00], ["met4", 54.28, 503.20], ["met4", 54.28, 530.40],
  ["met4", 54.28, 557.60], ["met4", 54.28, 584.80], ["met4", 54.28, 612.00], ["met4", 54.28, 639.20],
  ["met4", 108.56, 13.60], ["met4", 108.56, 40.80], ["met4", 108.56, 68.00], ["met4", 108.56, 95.20],
  ["met4", 108.56, 122.40], ["met4", 108.56, 149.60], ["met4", 108.56, 176.80], ["met4", 108.56, 204.00],
  ["met4", 108.56, 231.20], ["met4", 108.56, 258.40], ["met4", 108.56, 285.60], ["met4", 108.56, 312.80],
  ["met4", 108.56, 340.00], ["met4", 108.56, 367.20], ["met4", 108.56, 394.40], ["met4", 108.56, 421.60],
  ["met4", 108.56, 448.80], ["met4", 108.56, 476.00], ["met4", 108.56, 503.20], ["met4", 108.56, 530.40],
  ["met4", 108.56, 557.60], ["met4", 108.56, 584.80], ["met4", 108.56, 612.00], ["met4", 108.56, 639.20],
  ["met4", 162.84, 13.60], ["met4", 162.84, 40.80], ["met4", 162.84, 68.00], ["met4", 162.84, 95.20],
  ["met4", 162.84, 122.40], ["met4", 162.84, 149.60], ["met4", 162.84, 176.80], ["met4", 162.84, 204.00],
  ["met4", 162.84, 231.20], ["met4", 162.84, 258.40], ["met4", 162.84, 285.60], ["met4", 162.84, 312.80],
  ["met4", 162.84, 340.00], ["met4", 162.84, 367.20], ["met4", 162.84, 394.40], ["met4", 162.84, 421.60],
  ["met4", 162.84, 448.80], ["met4", 162.84, 476.00], ["met4", 162.84, 503.20], ["met4", 162.84, 530.40],
  ["met4", 162.84, 557.60], ["met4", 162.84, 584.80], ["met4", 162.84, 612.00], ["met4", 162.84, 639.20],
  ["met4", 217.12, 13.60], ["met4", 217.12, 40.80], ["met4", 217.12, 68.00], ["met4", 217.12, 95.20],
  ["met4", 217.12, 122.40], ["met4", 217.12, 149.60], ["met4", 217.12, 176.80], ["met4", 217.12, 204.00],
  ["met4", 217.12, 231.20], ["met4", 217.12, 258.40], ["met4", 217.12, 285.60], ["met4", 217.12, 312.80],
  ["met4", 217.12, 340.00], ["met4", 217.12, 367.20], ["met4", 217.12, 394.40], ["met4", 217.12, 421.60],
  ["met4", 217.12, 448.80], ["met4", 217.12, 476.00], ["met4", 217.12, 503.20], ["met4", 217.12, 530.40],
  ["met4", 217.12, 557.60], ["met4", 217.12, 584.80], ["met4", 217.12, 612.00], ["met4", 217.12, 639.20],
  ["met4", 271.40, 13.60], ["met4", 271.40, 40.80], ["met4", 271.40, 68.00], ["met4", 271.40, 95.20],
  ["met4", 271.40, 122.40], ["met4", 271.40, 149.60], ["met4", 271.40, 176.80], ["met4", 271.40, 204.00],
  ["met4", 271.40, 231.20], ["met4", 271.40, 258.40], ["met4", 271.40, 285.60], ["met4", 271.40, 312.80],
  ["met4", 271.40, 340.00], ["met4", 271.40, 367.20], ["met4", 271.40, 394.40], ["met4", 271.40, 421.60],
  ["met4", 271.40, 448.80], ["met4", 271.40, 476.00], ["met4", 271.40, 503.20], ["met4", 271.40, 530.40],
  ["met4", 271.40, 557.60], ["met4", 271.40, 584.80], ["met4", 271.40, 612.00], ["met4", 271.40, 639.20],
  ["met4", 325.68, 13.60], ["met4", 325.68, 40.80], ["met4", 325.68, 68.00], ["met4", 325.68, 95.20],
  ["met4", 325.68, 122.40], ["met4", 325.68, 149.60], ["met4", 325.68, 176.80], ["met4", 325.68, 204.00],
  ["met4", 325.68, 231.20], ["met4", 325.68, 258.40], ["met4", 325.68, 285.60], ["met4", 325.68, 312.80],
  ["met4", 325.68, 340.00], ["met4", 325.68, 367.20], ["met4", 325.68, 394.40], ["met4", 325.68, 421.60],
  ["met4", 325.68, 448.80], ["met4", 325.68, 476.00], ["met4", 325.68, 503.20], ["met4", 325.68, 530.40],
  ["met4", 325.68, 557.60], ["met4", 325.68, 584.80], ["met4", 325.68, 612.00], ["met4", 325.68, 639.20],
  ["met4", 379.96, 13.60], ["met4", 379.96, 40.80], ["met4", 379.96, 68.00], ["met4", 379.96, 95.20],
  ["met4", 379.96, 122.40], ["met4", 379.96, 149.60], ["met4", 379.96, 176.80], ["met4", 379.96, 204.00],
  ["met4", 379.96, 231.20], ["met4", 379.96, 258.40], ["met4", 379.96, 285.60], ["met4", 379.96, 312.80],
  ["met4", 379.96, 340.00], ["met4", 379.96, 367.20], ["met4", 379.96, 394.40], ["met4", 379.96, 421.60],
  ["met4", 379.96, 448.80], ["met4", 379.96, 476.00], ["met4", 379.96, 503.20], ["met4", 379.96, 530.40],
  ["met4", 379.96, 557.60], ["met4", 379.96, 584.80], ["met4", 379.96, 612.00], ["met4", 379.96, 639.20],
  ["met4", 434.24, 13.60], ["met4", 434.24, 40.80], ["met4", 434.24, 68.00], ["met4", 434.24, 95.20],
  ["met4", 434.24, 122.40], ["met4", 434.24, 149.60], ["met4", 434.24, 176.80], ["met4", 434.24, 204.00],
  ["met4", 434.24, 231.20], ["met4", 434.24, 258.40], ["met4", 434.24, 285.60], ["met4", 434.24, 312.80],
  ["met4", 434.24, 340.00], ["met4", 434.24, 367.20], ["met4", 434.24, 394.40], ["met4", 434.24, 421.60],
  ["met4", 434.24, 448.80], ["met4", 434.24, 476.00], ["met4", 434.24, 503.20], ["met4", 434.24, 530.40],
  ["met4", 434.24, 557.60], ["met4", 434.24, 584.80], ["met4", 434.24, 612.00], ["met4", 434.24, 639.20],
  ["met4", 488.52, 13.60], ["met4", 488.52, 40.80], ["met4", 488.52, 68.00], ["met4", 488.52, 95.20],
  ["met4", 488.52, 122.40], ["met4", 488.52, 149.60], ["met4", 488.52, 176.80], ["met4", 488.52, 204.00],
  ["met4", 488.52, 231.20], ["met4", 488.52, 258.40], ["met4", 488.52, 285.60], ["met4", 488.52, 312.80],
  ["met4", 488.52, 340.00], ["met4", 488.52, 367.20], ["met4", 488.52, 394.40], ["met4", 488.52, 421.60],
  ["met4", 488.52, 448.80], ["met4", 488.52, 476.00], ["met4", 488.52, 503.20], ["met4", 488.52, 530.40],
  ["met4", 488.52, 557.60], ["met4", 488.52, 584.80], ["met4", 488.52, 612.00], ["met4", 488.52, 639.20],
  ["met4", 542.80, 13.60], ["met4", 542.80, 40.80], ["met4", 542.80, 68.00], ["met4", 542.80, 95.20],
  ["met4", 542.80, 122.40], ["met4", 542.80, 149.60], ["met4", 542.80, 176.80], ["met4", 542.80, 204.00],
  ["met4", 542.80, 231.20], ["met4", 542.80, 258.40], ["met4", 542.80, 285.60], ["met4", 542.80, 312.80],
  ["met4", 542.80, 340.00], ["met4", 542.80, 367.20], ["met4", 542.80, 394.40], ["met4", 542.80, 421.60],
  ["met4", 542.80, 448.80], ["met4", 542.80, 476.00], ["met4", 542.80, 503.20], ["met4", 542.80, 530.40],
  ["met4", 542.80, 557.60], ["met4", 542.80, 584.80], ["met4", 542.80, 612.00], ["met4", 542.80, 639.20],
  ["met4", 597.08, 13.60], ["met4", 597.08, 40.80], ["met4", 597.08, 68.00], ["met4", 597.08, 95.20],
  ["met4", 597.08, 122.40], ["met4", 597.08, 149.60], ["met4", 597.08, 176.80], ["met4", 597.08, 204.00],
  ["met4", 597.08, 231.20], ["met4", 597.08, 258.40], ["met4", 597.08, 285.60], ["met4", 597.08, 312.80],
  ["met4", 597.08, 340.00], ["met4", 597.08, 367.20], ["met4", 597.08, 394.40], ["met4", 597.08, 421.60],
  ["met4", 597.08, 448.80], ["met4", 597.08, 476.00], ["met4", 597.08, 503.20], ["met4", 597.08, 530.40],
  ["met4", 597.08, 557.60], ["met4", 597.08, 584.80], ["met4", 597.08, 612.00], ["met4", 597.08, 639.20],
  ["met4", 651.36, 13.60], ["met4", 651.36, 40.80], ["met4", 651.36, 68.00], ["met4", 651.36, 95.20],
  ["met4", 651.36, 122.40], ["met4", 651.36, 149.60], ["met4", 651.36, 176.80], ["met4", 651.36, 204.00],
  ["met4", 651.36, 231.20], ["met4", 651.36, 258.40], ["met4", 651.36, 285.60], ["met4", 651.36, 312.80],
  ["met4", 651.36, 340.00], ["met4", 651.36, 367.20], ["met4", 651.36, 394.40], ["met4", 651.36, 421.60],
  ["met4", 651.36, 448.80], ["met4", 651.36, 476.00], ["met4", 651.36, 503.20], ["met4", 651.36, 530.40],
  ["met4", 651.36, 557.60], ["met4", 651.36, 584.80], ["met4", 651.36, 612.00], ["met4", 651.36, 639.20]
]
sources.VSS = [
  ["met4", 27.14, 27.20], ["met4", 27.14, 54.40], ["met4", 27.14, 81.60], ["met4", 27.14, 108.80],
  ["met4", 27.14, 136.00], ["met4", 27.14, 163.20], ["met4", 27.14, 190.40], ["met4", 27.14, 217.60],
  ["met4", 27.14, 244.80], ["met4", 27.14, 272.00], ["met4", 27.14, 299.20], ["met4", 27.14, 326.40],
  ["met4", 27.14, 353.60], ["met4", 27.14, 380.80], ["met4", 27.14, 408.00], ["met4", 27.14, 435.20],
  ["met4", 27.14, 462.40], ["met4", 27.14, 489.60], ["met4", 27.14, 516.80], ["met4", 27.14, 544.00],
  ["met4", 27.14, 571.20], ["met4", 27.14, 598.40], ["met4", 27.14, 625.60], ["met4", 27.14, 652.80],
  ["met4", 81.42, 27.20], ["met4", 81.42, 54.40], ["met4", 81.42, 81.60], ["met4", 81.42, 108.80],
  ["met4", 81.42, 136.00], ["met4", 81.42, 163.20], ["met4", 81.42, 190.40], ["met4", 81.42, 217.60],
  ["met4", 81.42, 244.80], ["met4", 81.42, 272.00], ["met4", 81.42, 299.20], ["met4", 81.42, 326.40],
  ["met4", 81.42, 353.60], ["met4", 81.42, 380.80], ["met4", 81.42, 408.00], ["met4", 81.42, 435.20],
  ["met4", 81.42, 462.40], ["met4", 81.42, 489.60], ["met4", 81.42, 516.80], ["met4", 81.42, 544.00],
  ["met4", 81.42, 571.20], ["met4", 81.42, 598.40], ["met4", 81.42, 625.60], ["met4", 81.42, 652.80],
  ["met4", 135.70, 27.20], ["met4", 135.70, 54.40], ["met4", 135.70, 81.60], ["met4", 135.70, 108.80],
  ["met4", 135.70, 136.00], ["met4", 135.70, 163.20], ["met4", 135.70, 190.40], ["met4", 135.70, 217.60],
  ["met4", 135.70, 244.80], ["met4", 135.70, 272.00], ["met4", 135.70, 299.20], ["met4", 135.70, 326.40],
  ["met4", 135.70, 353.60], ["met4", 135.70, 380.80], ["met4", 135.70, 408.00], ["met4", 135.70, 435.20],
  ["met4", 135.70, 462.40], ["met4", 135.70, 489.60], ["met4", 135.70, 516.80], ["met4", 135.70, 544.00],
  ["met4", 135.70, 571.20], ["met4", 135.70, 598.40], ["met4", 135.70, 625.60], ["met4", 135.70, 652.80],
  ["met4", 189.98, 27.20], ["met4", 189.98, 54.40], ["met4", 189.98, 81.60], ["met4", 189.98, 108.80],
  ["met4", 189.98, 136.00], ["met4", 189.98, 163.20], ["met4", 189.98, 190.40], ["met4", 189.98, 217.60],
  ["met4", 189.98, 244.80], ["met4", 189.98, 272.00], ["met4", 189.98, 299.20], ["met4", 189.98, 326.40],
  ["met4", 189.98, 353.60], ["met4", 189.98, 380.80], ["met4", 189.98, 408.00], ["met4", 189.98, 435.20],
  ["met4", 189.98, 462.40], ["met4", 189.98, 489.60], ["met4", 189.98, 516.80], ["met4", 189.98, 544.00],
  ["met4", 189.98, 571.20], ["met4", 189.98, 598.40], ["met4", 189.98, 625.60], ["met4", 189.98, 652.80],
  ["met4", 244.26, 27.20], ["met4", 244.26, 54.40], ["met4", 244.26, 81.60], ["met4", 244.26, 108.80],
  ["met4", 244.26, 136.00], ["met4", 244.26, 163.20], ["met4", 244.26, 190.40], ["met4", 244.26, 217.60],
  ["met4", 244.26, 244.80], ["met4", 244.26, 272.00], ["met4", 244.26, 299.20], ["met4", 244.26, 326.40],
  ["met4", 244.26, 353.60], ["met4", 244.26, 380.80], ["met4", 244.26, 408.00], ["met4", 244.26, 435.20],
  ["met4", 244.26, 462.40], ["met4", 244.26, 489.60], ["met4", 244.26, 516.80], ["met4", 244.26, 544.00],
  ["met4", 244.26, 571.20], ["met4", 244.26, 598.40], ["met4", 244.26, 625.60], ["met4", 244.26, 652.80],
  ["met4", 298.54, 27.20], ["met4", 298.54, 54.40], ["met4", 298.54, 81.60], ["met4", 298.54, 108.80],
  ["met4", 298.54, 136.00], ["met4", 298.54, 163.20], ["met4", 298.54, 190.40], ["met4", 298.54, 217.60],
  ["met4", 298.54, 244.80], ["met4", 298.54, 272.00], ["met4", 298.54, 299.20], ["met4", 298.54, 326.40],
  ["met4", 298.54, 353.60], ["met4", 298.54, 380.80], ["met4", 298.54, 408.00], ["met4", 298.54, 435.20],
  ["met4", 298.54, 462.40], ["met4", 298.54, 489.60], ["met4", 298.54, 516.80], ["met4", 298.54, 544.00],
  ["met4", 298.54, 571.20], ["met4", 298.54, 598.40], ["met4", 298.54, 625.60], ["met4", 298.54, 652.80],
  ["met4", 352.82, 27.20], ["met4", 352.82, 54.40], ["met4", 352.82, 81.60], ["met4", 352.82, 108.80],
  ["met4", 352.82, 136.00], ["met4", 352.82, 163.20], ["met4", 352.82, 190.40], ["met4", 352.82, 217.60],
  ["met4", 352.82, 244.80], ["met4", 352.82, 272.00], ["met4", 352.82, 299.20], ["met4", 352.82, 326.40],
  ["met4", 352.82, 353.60], ["met4", 352.82, 380.80], ["met4", 352.82, 408.00], ["met4", 352.82, 435.20],
  ["met4", 352.82, 462.40], ["met4", 352.82, 489.60], ["met4", 352.82, 516.80], ["met4", 352.82, 544.00],
  ["met4", 352.82, 571.20], ["met4", 352.82, 598.40], ["met4", 352.82, 625.60], ["met4", 352.82, 652.80],
  ["met4", 407.10, 27.20], ["met4", 407.10, 54.40], ["met4", 407.10, 81.60], ["met4", 407.10, 108.80],
  ["met4", 407.10, 136.00], ["met4", 407.10, 163.20], ["met4", 407.10, 190.40], ["met4", 407.10, 217.60],
  ["met4", 407.10, 244.80], ["met4", 407.10, 272.00], ["met4", 407.10, 299.20], ["met4", 407.10, 326.40],
  ["met4", 407.10, 353.60], ["met4", 407.10, 380.80], ["met4", 407.10, 408.00], ["met4", 407.10, 435.20],
  ["met4", 407.10, 462.40], ["met4", 407.10, 489.60], ["met4", 407.10, 516.80], ["met4", 407.10, 544.00],
  ["met4", 407.10, 571.20], ["met4", 407.10, 598.40], ["met4", 407.10, 625.60], ["met4", 407.10, 652.80],
  ["met4", 461.38, 27.20], ["met4", 461.38, 54.40], ["met4", 461.38, 81.60], ["met4", 461.38, 108.80],
  ["met4", 461.38, 136.00], ["met4", 461.38, 163.20], ["met4", 461.38, 190.40], ["met4", 461.38, 217.60],
  ["met4", 461.38, 244.80], ["met4", 461.38, 272.00], ["met4", 461.38, 299.20], ["met4", 461.38, 326.40],
  ["met4", 461.38, 353.60], ["met4", 461.38, 380.80], ["met4", 461.38, 408.00], ["met4", 461.38, 435.20],
  ["met4", 461.38, 462.40], ["met4", 461.38, 489.60], ["met4", 461.38, 516.80], ["met4", 461.38, 544.00],
  ["met4", 461.38, 571.20], ["met4", 461.38, 598.40], ["met4", 461.38, 625.60], ["met4", 461.38, 652.80],
  ["met4", 515.66, 27.20], ["met4", 515.66, 54.40], ["met4", 515.66, 81.60], ["met4", 515.66, 108.80],
  ["met4", 515.66, 136.00], ["met4", 515.66, 163.20], ["met4", 515.66, 190.40], ["met4", 515.66, 217.60],
  ["met4", 515.66, 244.80], ["met4", 515.66, 272.00], ["met4", 515.66, 299.20], ["met4", 515.66, 326.40],
  ["met4", 515.66, 353.60], ["met4", 515.66, 380.80], ["met4", 515.66, 408.00], ["met4", 515.66, 435.20],
  ["met4", 515.66, 462.40], ["met4", 515.66, 489.60], ["met4", 515.66, 516.80], ["met4", 515.66, 544.00],
  ["met4", 515.66, 571.20], ["met4", 515.66, 598.40], ["met4", 515.66, 625.60], ["met4", 515.66, 652.80],
  ["met4", 569.94, 27.20], ["met4", 569.94, 54.40], ["met4", 569.94, 81.60], ["met4", 569.94, 108.80],
  ["met4", 569.94, 136.00], ["met4", 569.94, 163.20], ["met4", 569.94, 190.40], ["met4", 569.94, 217.60],
  ["met4", 569.94, 244.80], ["met4", 569.94, 272.00], ["met4", 569.94, 299.20], ["met4", 569.94, 326.40],
  ["met4", 569.94, 353.60], ["met4", 569.94, 380.80], ["met4", 569.94, 408.00], ["met4", 569.94, 435.20],
  ["met4", 569.94, 462.40], ["met4", 569.94, 489.60], ["met4", 569.94, 516.80], ["met4", 569.94, 544.00],
  ["met4", 569.94, 571.20], ["met4", 569.94, 598.40], ["met4", 569.94, 625.60], ["met4", 569.94, 652.80],
  ["met4", 624.22, 27.20], ["met4", 624.22, 54.40], ["met4", 624.22, 81.60], ["met4", 624.22, 108.80],
  ["met4", 624.22, 136.00], ["met4", 624.22, 163.20], ["met4", 624.22, 190.40], ["met4", 624.22, 217.60],
  ["met4", 624.22, 244.80], ["met4", 624.22, 272.00], ["met4", 624.22, 299.20], ["met4", 624.22, 326.40],
  ["met4", 624.22, 353.60], ["met4", 624.22, 380.80], ["met4", 624.22, 408.00], ["met4", 624.22, 435.20],
  ["met4", 624.22, 462.40], ["met4", 624.22, 489.60], ["met4", 624.22, 516.80], ["met4", 624.22, 544.00],
  ["met4", 624.22, 571.20], ["met4", 624.22, 598.40], ["met4", 624.22, 625.60], ["met4", 624.22, 652.80]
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
