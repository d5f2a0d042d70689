# ==============================================================================
# sccd_compact.toml   Sign-off configuration of the compact derivative, revision S
# ==============================================================================

# Revision L's netlist in an outline of its own at 65% starting utilization
include = ["signoff/sccd_compact.limits.toml", "signoff/sccd_common.toml"]
design  = "build/rev_compact/design_compact.json"

[files]
synth = "build/lp/synth/sccd.v"
def   = "build/compact/pnr/sccd.def"
gds   = "build/compact/pnr/sccd.gds"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra rules run once on the signed-off GDS (make drc-full)
[decks]
extra_rules = false
