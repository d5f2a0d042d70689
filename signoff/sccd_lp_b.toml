# ==============================================================================
# sccd_lp_b.toml   Sign-off configuration of revision LB
# ==============================================================================

# Revision L with changes A and B in metal only
include = ["signoff/sccd_lp.limits.toml", "signoff/sccd_common.toml"]
design  = "build/rev_lp_ab/design_lp.json"

# The netlist synthesized from the patched RTL stands for the functional change
[files]
synth = "build/lp/synth_ab/sccd.v"
def   = "build/lp/eco_ab/sccd.def"
gds   = "build/lp/eco_ab/sccd.gds"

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
start  = "build/lp/pnr/sccd.def"
keep   = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "revision LB rewires spare cells of revision L's routed base on Metal1 to Metal5 and their vias, so the cells, fill and supply straps stay as built"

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
