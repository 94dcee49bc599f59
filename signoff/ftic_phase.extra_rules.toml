include = "signoff/ftic_phase.toml"
name = "ftic_phase"
patience = 4

[decks]
extra_rules = true
