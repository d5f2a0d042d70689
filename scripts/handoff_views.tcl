# ==============================================================================
# handoff_views.tcl   Abstract and netlists of a layout
# ==============================================================================

set out $::env(HANDOFF_OUT)

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Abstract
# Every layer that the block uses is blocked over its whole outline, so the
# top can cross the block on TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $out/work/abstract.lef

# Netlists
# Fill cells connect to the supplies only, so the plain netlist leaves them out.
write_verilog -remove_cells $::env(HANDOFF_FILL_CELLS) $out/sccd.v
write_verilog -include_pwr_gnd $out/sccd_pg.v
