# ==============================================================================
# scan_stitch.tcl   Scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]

set main_chains  8
set fabric_chain 8
set band_height  20.0

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walks a clock pin back through buffers and clock gates to its port. An
# inverter on the way would need the chain to change edge, so it stops.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
      error "inverted clock at [$inst getName]"
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# ------------------------------------------------------------------------------
# Registers by clock
# ------------------------------------------------------------------------------

set domain  [dict create]
set by_port [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set port [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
  if {![dict exists $by_port $port]} {
    error "register [$inst getName] is clocked from '$port'"
  }
  dict lappend by_port $port $inst
  dict set domain [$inst getName] $port
}

# The first stage of a synchronizer takes its data from the other clock or
# from a constant. A chain must not end on one, since the scan output would
# then read a register that can go metastable.
proc first_stage {inst} {
  upvar domain domain
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {[dict exists $domain [$source getName]]} {
      return [expr {[dict get $domain [$source getName]] ne [dict get $domain [$inst getName]]}]
    }
    if {![string match sg13g2_buf* $master]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc by_x {a b} {
  return [expr {[lindex [centre $a] 0] < [lindex [centre $b] 0] ? -1 : 1}]
}

# Up the western half of a strip and down the eastern half, in bands that
# turn at each end, so that a chain starts and ends by the south edge.
proc serpentine {insts band_height} {
  set sorted [lsort -command by_x $insts]
  set half [expr {[llength $sorted] / 2}]
  set order {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] direction {up down} {
    set keyed {}
    foreach inst $part {
      lassign [centre $inst] x y
      set band [expr {int(floor($y / $band_height))}]
      if {$direction eq "down"} {
        set band [expr {-$band}]
      }
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $along $inst]
    }
    foreach item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

proc settle_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![uplevel [list first_stage $inst]]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "every register of a chain is the first stage of a synchronizer"
}

set chains [dict create]
set main [lsort -command by_x [dict get $by_port clk]]
set size [expr {double([llength $main]) / $main_chains}]
for {set chain 0} {$chain < $main_chains} {incr chain} {
  set part [lrange $main [expr {int(round($chain * $size))}] [expr {int(round(($chain + 1) * $size)) - 1}]]
  dict set chains $chain [settle_end [serpentine $part $band_height]]
}
dict set chains $fabric_chain [settle_end [serpentine [dict get $by_port hclk] $band_height]]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$q getNet]
}

# The scan outputs are tied low in the netlist, through port buffers or not.
# The tie is cut where its net meets the first buffer on the way to the port.
proc cut_tie {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set driver [driver_of [$bterm getNet]]
  if {$driver eq ""} {
    $bterm disconnect
    $bterm connect $net
    return
  }
  while {1} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      set tie_net [$driver getNet]
      $bterm disconnect
      $bterm connect $net
      if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
      }
      return
    }
    if {![string match sg13g2_buf* $master]} {
      error "$port is driven by [$inst getName], not by a tie"
    }
    set input [$inst findITerm A]
    set upstream [driver_of [$input getNet]]
    if {$upstream ne "" && [string match sg13g2_tie* [[[$upstream getInst] getMaster] getName]]} {
      set tie_net [$input getNet]
      $input disconnect
      $input connect $net
      if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [$upstream getInst]
      }
      return
    }
    set driver $upstream
  }
}

foreach chain [lsort -integer [dict keys $chains]] {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    error "port scan_in\[$chain\] not found"
  }
  set net [$scan_in getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
  if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  foreach inst [dict get $chains $chain] {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }
  cut_tie "scan_out\[$chain\]" $net
  utl::info FLW 930 "chain $chain: [llength [dict get $chains $chain]] registers"
}
