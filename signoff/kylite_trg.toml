# ------------------------------------------------------------------
# kylite_trg.toml                   Top-level sign-off configuration
# ------------------------------------------------------------------
include = "signoff/kylite_trg.limits.toml"
design  = "designs/kylite_trg.json"

[files]
synth = "build/kylite_trg/results/1_synth.v"
odb   = "build/kylite_trg/results/6_final.odb"
gds   = "build/kylite_trg/results/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
