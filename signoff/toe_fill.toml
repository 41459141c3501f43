# -----------------------------------------------------------------------------
# toe_fill.toml  density rules on the filled GDS of the toe block
# -----------------------------------------------------------------------------

include = "signoff/toe.toml"
name    = "toe-fill"

# The kit's density deck is a chip-level check, run on the block's GDS apart
# from its sign-off (make signoff, --only drc)
[decks]
density = true
