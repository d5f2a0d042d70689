# ==============================================================================
# global_place_post.tcl   Spare cells and scan chains after global placement
# ==============================================================================

source [file join $::env(FLOW_DIR) spares.tcl]
source [file join $::env(FLOW_DIR) scan_stitch.tcl]
