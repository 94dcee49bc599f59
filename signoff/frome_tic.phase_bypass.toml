include = "signoff/frome_tic.common.toml"
name = "frome_tic_phase_bypass"
design = "designs/frome_tic.phase_bypass.json"
patience = 4

[files]
synth = "build/eco/phase_bypass/synth.v"
odb = "build/metal_eco/frome_tic/final.odb"
gds = "build/metal_eco/frome_tic/final.gds"
