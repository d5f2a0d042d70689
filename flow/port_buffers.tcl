# ==============================================================================
# port_buffers.tcl   A buffer between every switching port and logic
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set port_buffer sg13g2_buf_2
set clocks {clk hclk}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Place near the port, inside the core
proc near_port {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inset 2000
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  return [list $x $y]
}

# Synthesis and scan stitching can leave a port wired straight to logic or
# to a register that also feeds logic. Each such port gets its own buffer,
# kept from later repairs.
set added {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clocks || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set others [$net getITerms]
  if {[llength $others] == 0} {
    continue
  }
  if {[llength $others] == 1 && [is_buffer [[lindex $others 0] getInst]]} {
    continue
  }
  set name [regsub -all {[\[\]]} "port_buffer_[$bterm getName]" _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $name]
  set port_net [odb::dbNet_create $block "${name}_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $port_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  } else {
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  }
  $buffer setLocation {*}[near_port $bterm]
  $buffer setPlacementStatus PLACED
  lappend added $name
}

if {[llength $added]} {
  global_connect
  set_dont_touch [get_cells $added]
}
utl::info FLW 950 "[llength $added] port buffers added: $added"
