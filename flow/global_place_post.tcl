# ==============================================================================
# global_place_post.tcl   Spares, scan chains and port buffers after placement
# ==============================================================================

source [file join $::env(FLOW_DIR) spares.tcl]
source [file join $::env(FLOW_DIR) scan_stitch.tcl]
source [file join $::env(FLOW_DIR) port_buffers.tcl]
