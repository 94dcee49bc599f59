include = "signoff/frome_tic.common.toml"
# The top's DRC took 11 minutes at the first full pass and over 45 at the second.
patience = 4
