# ==============================================================================
# handoff_abstract.tcl   OpenROAD abstract of a hand-off layout
# ==============================================================================

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT)
