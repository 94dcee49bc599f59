include = "signoff/frome_tic.common.toml"
design = "designs/frome_tic.json"
# The top's DRC took 11 minutes at the first full pass and over 45 at the second.
patience = 4

[files]
synth = "build/frome_tic/synth.v"
odb = "build/frome_tic/final.odb"
gds = "build/frome_tic/final.gds"
