# ==============================================================================
# sccd_compact_b.toml   Sign-off configuration of revision SB
# ==============================================================================

# Revision S with changes A and B in metal only
include = ["signoff/sccd_compact.limits.toml", "signoff/sccd_common.toml"]
design  = "build/rev_compact_ab/design_compact.json"

# The netlist synthesized from the patched RTL stands for the functional change
[files]
synth = "build/lp/synth_ab/sccd.v"
def   = "build/compact/eco_ab/sccd.def"
gds   = "build/compact/eco_ab/sccd.gds"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's extra rules run once on the signed-off GDS (make drc-full)
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------

[frozen]
start  = "build/compact/pnr/sccd.def"
keep   = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "revision SB rewires spare cells of revision S's routed base on Metal1 to Metal5 and their vias, so the cells, fill and supply straps stay as built"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
