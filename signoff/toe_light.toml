# -----------------------------------------------------------------------------
# toe_light.toml  power of the lightly loaded register-access run
# -----------------------------------------------------------------------------

include = "signoff/toe.toml"
name    = "toe-light"

# The apb run leaves the data path idle while registers are read and written
[power]
workload = "test=apb"
