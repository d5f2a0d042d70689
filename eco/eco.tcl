# ==============================================================================
# eco.tcl   Metal-only changes by spare-cell rewiring
# ==============================================================================

# Environment
#   ECO_BASE   routed database to change (6_1_fill.odb of a base or revision)
#   ECO_OUT    folder of the changed database, 6_1_fill.odb of its variant
#   ECO_APPLY  0 maps the changes and reports them, 1 also routes and writes
#   ECO_CHANGES  the changes to make, a b by default

set ::eco_apply [expr {[info exists ::env(ECO_APPLY)] ? $::env(ECO_APPLY) : 1}]

read_db $::env(ECO_BASE)
set ::block [ord::get_db_block]
set ::dbu   [$::block getDefUnits]

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

# The one instance whose name is the register's name followed by the
# synthesis suffix, such as u_in.tready_q$_DFF_PN0_. The database keeps the
# brackets of bit indexes escaped.
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[string equal -length [string length "$name\$"] "$name\$" $inst_name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc named_net {name} {
  set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# Input port's net behind its port buffers
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [pin_net $inst X]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Spares are named spare_GROUP_SLOT. A spare whose output already drives a net
# is taken, so a second run on a changed database cannot reuse it.
set ::spares {}
foreach inst [$::block getInsts] {
  if {![regexp {^spare_\d+_\d+[ab]$} [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" \
        && [llength [[$iterm getNet] getITerms]] > 1 && ![string match sg13g2_sdf* $master]} {
      set used 1
    }
  }
  if {!$used} {
    lappend ::spares $inst
  }
}
set ::taken {}
set ::rewired {}

# Port at the root of a clock pin's tree, through the tree's buffers and
# inverters and the clock gates' clock inputs
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}
set ::touched {}
set ::report {}

# Nearest free spare of a master to a point. Flops are taken only from the
# main clock's leaves, since the groups by the front end also hold hclk flops.
proc take_spare {master x y} {
  set best ""
  set best_distance 1e12
  foreach inst $::spares {
    if {[[$inst getMaster] getName] ne $master || [dict exists $::taken [$inst getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [clock_port $clock] ne "clk"} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $master"
  }
  dict set ::taken [$best getName] 1
  $best setDoNotTouch 0
  return $best
}

proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

# Moves an input pin from its tie or net onto another net. Tie nets of the
# spares are held against optimisation and are released for the move.
proc rewire {iterm net} {
  lappend ::rewired [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}] [$net getName]]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  touch $net
}

proc is_repeater {inst} {
  return [string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Whether a net reaches a port through buffers and inverters alone, and
# nothing else
proc port_only {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] ne $port} {
      return 0
    }
  }
  set reached [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst] || ![port_only [repeater_output $inst] $port]} {
      return 0
    }
    set reached 1
  }
  return $reached
}

# Root of a net driven through buffers and inverters, and whether the root
# carries the net's value inverted
proc repeater_root {net} {
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return [list $net $inverted]
    }
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* [[$driver getMaster] getName]]}]
    set net [pin_net $driver A]
  }
}

# Every net below a root through buffers and inverters that carries the
# root's value, or its inverse when the root is inverted
proc repeater_copies {net inverted} {
  set copies {}
  if {!$inverted} {
    lappend copies $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_repeater $inst]} {
      continue
    }
    set odd [string match sg13g2_inv_* [[$inst getMaster] getName]]
    lappend copies {*}[repeater_copies [repeater_output $inst] [expr {$inverted ^ $odd}]]
  }
  return $copies
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# A reset leaf at the library's fanout limit of 8 takes no further flop: the
# flop then joins the nearest leaf of the same reset tree with room
proc reset_leaf {reset inst} {
  if {[load_count $reset] < 8} {
    return $reset
  }
  lassign [centre $inst] flop_x flop_y
  set best_distance 1e12
  set nearest ""
  foreach copy [repeater_copies {*}[repeater_root $reset]] {
    if {[load_count $copy] >= 8} {
      continue
    }
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [centre [$iterm getInst]] x y
      set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set nearest $copy
      }
    }
  }
  if {$nearest eq ""} {
    error "every leaf of the reset tree of [$reset getName] is at the fanout limit"
  }
  return $nearest
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# A spare gate of a master near an anchor instance, inputs given as pin and
# net pairs, output onto a new net of the given name
proc spare_gate {change master anchor inputs output_pin output_name} {
  lassign [centre $anchor] x y
  set inst [take_spare $master $x $y]
  foreach {pin net} $inputs {
    rewire [$inst findITerm $pin] $net
  }
  set output [$inst findITerm $output_pin]
  if {[$output getNet] ne "NULL"} {
    touch [$output getNet]
    $output disconnect
  }
  set net [$::block findNet $output_name]
  if {$net eq "NULL"} {
    set net [new_net $output_name]
  }
  $output connect $net
  set ::last_spare $inst
  lassign [centre $inst] sx sy
  lappend ::report [list $change [$inst getName] $master $output_name \
    [format %.1f $sx] [format %.1f $sy] [format %.0f [expr {abs($sx - $x) + abs($sy - $y)}]]]
  return $net
}

# A spare scan flop near an anchor: data and reset are rewired, while clock,
# scan input and scan enable stay as stitched. Its output net takes the name
# of the RTL's register, by which the logic checks pair the two, and is
# returned.
proc spare_flop {change anchor data reset register} {
  lassign [centre $anchor] x y
  set inst [take_spare sg13g2_sdfrbp_1 $x $y]
  rewire [$inst findITerm D] $data
  rewire [$inst findITerm RESET_B] [reset_leaf $reset $inst]
  set net [pin_net $inst Q]
  $net rename $register
  touch $net
  set ::last_spare $inst
  lassign [centre $inst] sx sy
  lappend ::report [list $change [$inst getName] sg13g2_sdfrbp_1 [$net getName] \
    [format %.1f $sx] [format %.1f $sy] [format %.0f [expr {abs($sx - $x) + abs($sy - $y)}]]]
  return $net
}

# A net at the library's fanout limit of 8 gives its scan-input loads to a
# spare buffer, whose output takes the new load instead
proc relieved {change net anchor name} {
  if {[load_count $net] < 8} {
    return $net
  }
  set buffered [spare_gate $change sg13g2_buf_2 $anchor [list A $net] X $name]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      rewire $iterm $buffered
    }
  }
  if {[load_count $net] > 8} {
    error "[$net getName] keeps [load_count $net] loads, over the fanout limit of 8"
  }
  return $buffered
}

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------

# Global routing follows the edits from here on, so that only the touched
# nets get new guides.
if {$::eco_apply} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}

set eco_dir [file dirname [file normalize [info script]]]
set changes [expr {[info exists ::env(ECO_CHANGES)] ? $::env(ECO_CHANGES) : "a b"}]
foreach change $changes {
  source [file join $eco_dir change_$change.tcl]
}

puts "ECO map: change, spare, master, output net, x, y, distance to anchor (um)"
foreach row $::report {
  puts "ECO [join $row { }]"
}
foreach change $changes {
  set count 0
  foreach row $::report {
    if {[lindex $row 0] eq $change} {
      incr count
    }
  }
  puts "ECO change $change uses $count spare cells"
}
puts "ECO pins rewired: instance, pin, old net, new net"
foreach row $::rewired {
  puts "ECO pin [join $row { }]"
}
puts "ECO nets touched: [llength $::touched]"

if {!$::eco_apply} {
  exit
}

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

foreach net $::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental

detailed_route -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -verbose 1

write_db $::env(ECO_OUT)/6_1_fill.odb
