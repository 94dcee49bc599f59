include = "signoff/frome_tic.common.toml"
design = "designs/frome_tic.json"
name = "frome_tic"
# With the kit's extra rules, which a release leaves out above 10,000 cells,
# a large die's DRC takes over an hour rather than 20 minutes.
patience = 12

[decks]
extra_rules = true

[files]
synth = "build/frome_tic/synth.v"
odb = "build/frome_tic/final.odb"
gds = "build/frome_tic/final.gds"
