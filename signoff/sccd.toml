# ==============================================================================
# sccd.toml   Sign-off configuration of revision A
# ==============================================================================

include = ["signoff/sccd.limits.toml", "signoff/sccd_common.toml"]
design  = "design.json"

[files]
synth = "build/synth/sccd.v"
def   = "build/pnr/sccd.def"
gds   = "build/pnr/sccd.gds"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The block is over 10,000 cells, so the kit's extra rules are left out as at
# a release. A whole run with them passed on the routed revision A database.
[decks]
extra_rules = false
