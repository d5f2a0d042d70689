# ==============================================================================
# sccd_140_a1.toml   Sign-off configuration of the grade's revision A1
# ==============================================================================

include = ["signoff/sccd_140.limits.toml", "signoff/sccd_140_common.toml"]
design  = "build/rev_140_a1/design_140.json"

# The netlist synthesized from the patched RTL stands for the functional change
[files]
synth = "build/rev_140_a1/synth/sccd.v"
def   = "build/grade140/eco_a1/sccd.def"
gds   = "build/grade140/eco_a1/sccd.gds"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------

[frozen]
start  = "build/grade140/pnr/sccd.def"
keep   = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "the grade's revision A1 rewires spare cells of the grade's routed base on Metal1 to Metal5 and their vias, so the cells, fill and supply straps stay as built"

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
