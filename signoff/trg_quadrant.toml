# ------------------------------------------------------------------
# trg_quadrant.toml                 Partition sign-off configuration
# ------------------------------------------------------------------
include = "signoff/trg_quadrant.limits.toml"
design  = "designs/trg_quadrant.json"

[files]
synth = "build/trg_quadrant/results/1_synth.v"
odb   = "build/trg_quadrant/results/6_final.odb"
gds   = "build/trg_quadrant/results/6_final.gds"
