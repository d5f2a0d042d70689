# ==============================================================================
# sccd_140.toml   Sign-off configuration of the 140 MHz speed grade
# ==============================================================================

include = ["signoff/sccd_140.limits.toml", "signoff/sccd_140_common.toml"]
design  = "design_140.json"

[files]
synth = "build/grade140/synth/sccd.v"
def   = "build/grade140/pnr/sccd.def"
gds   = "build/grade140/pnr/sccd.gds"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The block is over 10,000 cells, so the kit's extra rules are left out as at
# a release and run once on the signed-off GDS.
[decks]
extra_rules = false
