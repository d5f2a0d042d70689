# ==============================================================================
# sram_outputs.tcl   Keep repairs off the SRAM read-data nets
# ==============================================================================

# Every SRAM output goes straight to its capture register, so no repair step
# may buffer, split or reroute these nets through logic.
set read_pins [get_pins -quiet *u_macro/A_DOUT*]
if {[llength $read_pins] == 0} {
  error "no SRAM read-data pins found"
}
set read_nets [get_nets -of_objects $read_pins]
set_dont_touch $read_nets
utl::info FLW 940 "[llength $read_nets] SRAM read-data nets kept as they are"
