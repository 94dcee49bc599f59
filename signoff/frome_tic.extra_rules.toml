include = "signoff/frome_tic.common.toml"
name = "frome_tic"
# With the kit's extra rules, which a release leaves out above 10,000 cells,
# a large die's DRC takes over an hour rather than 20 minutes.
patience = 12

[decks]
extra_rules = true
