# ==============================================================================
# sccd.toml   Sign-off configuration of revision A
# ==============================================================================

include = "signoff/sccd.limits.toml"
design  = "design.json"
