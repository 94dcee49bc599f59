include = "signoff/ftic_phase.common.toml"

[files]
synth = "build/ftic_phase/synth.v"
odb = "build/ftic_phase/final.odb"
gds = "build/ftic_phase/final.gds"
