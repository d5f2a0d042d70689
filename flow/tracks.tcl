# ==============================================================================
# tracks.tcl   Routing tracks on the standard-cell grid
# ==============================================================================

# The kit's own tracks miss the cells' pin grid, so Metal1 to Metal5 take the
# site width across and the Metal1 pitch upright.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

make_tracks TopMetal1
make_tracks TopMetal2
