# ==============================================================================
# check_floorplan.tcl   Floorplan and scan targets on the placed design
# ==============================================================================

# Targets
set utilization   53.0
# A speed grade holds revision A's outline, which its netlist fills further
if {[info exists ::env(CHECK_UTILIZATION)]} {
  set utilization $::env(CHECK_UTILIZATION)
}
set tolerance     1.0
set halo          20.0
set slack_um      1.0
set channels {
  CH_L  fs_lo0 fs_lo1 100.0
  CH_M  fs_lo1 fs_hi0 100.0
  CH_H  fs_hi0 fs_hi1 100.0
  CH_X0 xb0    xb1    120.0
  gap   xb1    xb2    80.0
  CH_X1 xb2    xb3    120.0
}
set orientations {fs_lo0 MX fs_lo1 R0 fs_hi0 MX fs_hi1 R0 xb0 MX xb1 R0 xb2 MX xb3 R0}
set main_chains  8
set fabric_chain 8
set chain_spread 1.05

set passed 0
set failed 0

proc verdict {name ok detail} {
  upvar #0 passed passed failed failed
  if {$ok} {
    incr passed
    puts [format "PASS %-22s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL %-22s %s" $name $detail]
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

set settings [dict create]
foreach config $::env(CHECK_CONFIG) {
  set handle [open $config]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
}

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set lowest  [expr {[dict exists $settings MIN_ROUTING_LAYER] ? [dict get $settings MIN_ROUTING_LAYER] : ""}]
set highest [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : ""}]
verdict routing_layers [expr {$lowest in $signal_layers && $highest eq "Metal5"}] "$lowest to $highest"

# ------------------------------------------------------------------------------
# Starting utilization
# ------------------------------------------------------------------------------

read_def $::env(CHECK_FLOORPLAN_DEF)
set block [ord::get_db_block]

set cell_area  0.0
set macro_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [area_of $master]}]
  } elseif {![string match sg13g2_tie* [$master getName]]} {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
  if {[string match sg13g2_df* [$master getName]]} {
    incr plain_flops
  }
}
lassign [box_microns [$block getCoreArea]] x0 y0 x1 y1
set core_width  [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]
set share [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict utilization [expr {abs($share - $utilization) <= $tolerance}] \
  [format "%.2f %% at the floorplan, scan flops in, tie cells out" $share]
verdict aspect_ratio [expr {abs($core_width / $core_height - 1.5) < 0.01}] \
  [format "core %.2f x %.2f um" $core_width $core_height]

odb::dbChip_destroy [[ord::get_db] getChip]

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

read_def $::env(CHECK_PLACED_DEF)
set block [ord::get_db_block]
set die [box_microns [$block getDieArea]]
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# Macros by name
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"
      && [regexp {(fs_lo[01]|fs_hi[01]|xb[0-3])[./]u_macro$} [$inst getName] -> key]} {
    dict set macros $key $inst
  }
}
verdict macros_found [expr {[dict size $macros] == 8}] "[dict size $macros] of 8"
if {[dict size $macros] != 8} {
  puts "$passed passed, $failed failed"
  exit 1
}

foreach {key orient} $orientations {
  set inst [dict get $macros $key]
  verdict orient_$key [expr {[$inst getOrient] eq $orient && [$inst getPlacementStatus] in {FIRM LOCKED FIXED}}] \
    "[$inst getOrient] [$inst getPlacementStatus]"
}

# Every signal pin of a macro is on one long edge, and that edge faces the
# channel that the plan gives it.
proc pin_side {inst} {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set low 0
  set high 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {[microns [$box yMax]] < $y0 + 1.0} {
      incr low
    } elseif {[microns [$box yMin]] > $y1 - 1.0} {
      incr high
    } else {
      return other
    }
  }
  return [expr {$low && !$high ? "south" : ($high && !$low ? "north" : "other")}]
}

foreach {name lower upper width} $channels {
  lassign [box_microns [[dict get $macros $lower] getBBox]] lx0 - lx1 ly1
  lassign [box_microns [[dict get $macros $upper] getBBox]] ux0 uy0 ux1 -
  set gap [expr {$uy0 - $ly1}]
  verdict channel_$name [expr {abs($gap - $width) <= $slack_um && abs($lx0 - $ux0) <= $slack_um}] \
    [format "%.2f um between %s and %s" $gap $lower $upper]
  if {$name ne "CH_M" && $name ne "gap"} {
    set sides "[pin_side [dict get $macros $lower]] [pin_side [dict get $macros $upper]]"
    verdict pins_face_$name [expr {$sides eq "north south"}] "$lower, $upper pins $sides"
  }
}

lassign [box_microns [[dict get $macros fs_lo0] getBBox]] store_x0 - store_x1 -
lassign [box_microns [[dict get $macros xb0] getBBox]] bank_x0 - bank_x1 -
verdict data_flow_order [expr {$store_x1 + 2 * $halo <= $bank_x0}] \
  [format "frame store %.1f to %.1f, banks %.1f to %.1f um" $store_x0 $store_x1 $bank_x0 $bank_x1]

# Macros inside the core, apart, halos free of rows and cells
set inside 1
foreach {key inst} $macros {
  lassign [box_microns [$inst getBBox]] mx0 my0 mx1 my1
  if {$mx0 < $core_x0 || $my0 < $core_y0 || $mx1 > $core_x1 || $my1 > $core_y1} {
    set inside 0
  }
}
verdict macros_in_core $inside ""

set intruders {}
foreach row [$block getRows] {
  lassign [box_microns [$row getBBox]] rx0 ry0 rx1 ry1
  foreach {key inst} $macros {
    lassign [box_microns [$inst getBBox]] mx0 my0 mx1 my1
    if {$rx0 < $mx1 + $halo - 0.01 && $rx1 > $mx0 - $halo + 0.01
        && $ry0 < $my1 + $halo - 0.01 && $ry1 > $my0 - $halo + 0.01} {
      lappend intruders [$row getName]
    }
  }
}
verdict halo_rows [expr {[llength $intruders] == 0}] "[llength $intruders] rows within $halo um of a macro"

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  lassign [box_microns [$inst getBBox]] cx0 cy0 cx1 cy1
  foreach {key macro} $macros {
    lassign [box_microns [$macro getBBox]] mx0 my0 mx1 my1
    if {$cx0 < $mx1 + $halo - 0.01 && $cx1 > $mx0 - $halo + 0.01
        && $cy0 < $my1 + $halo - 0.01 && $cy1 > $my0 - $halo + 0.01} {
      lappend intruders [$inst getName]
    }
  }
}
verdict halo_cells [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $halo um of a macro [lrange $intruders 0 5]"

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $floating] == 0}] "[llength $floating] supply pins on no net [lrange $floating 0 3]"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

lassign $die die_x0 die_y0 die_x1 die_y1
proc port_side {bterm} {
  upvar die_x0 x0 die_y0 y0 die_x1 x1 die_y1 y1
  set box [$bterm getBBox]
  lassign [box_microns $box] px0 py0 px1 py1
  if {$px0 <= $x0 + 0.01} { return west }
  if {$px1 >= $x1 - 0.01} { return east }
  if {$py0 <= $y0 + 0.01} { return south }
  if {$py1 >= $y1 - 0.01} { return north }
  return none
}

proc port_centre {bterm} {
  lassign [box_microns [$bterm getBBox]] px0 py0 px1 py1
  return [list [expr {($px0 + $px1) / 2.0}] [expr {($py0 + $py1) / 2.0}]]
}

proc channel_span {macros lower upper} {
  lassign [box_microns [[dict get $macros $lower] getBBox]] - - - bottom
  lassign [box_microns [[dict get $macros $upper] getBBox]] - top - -
  return [list $bottom $top]
}

set wrong {}
set layers_ok 1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          set layers_ok 0
        }
      }
    }
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $signal_layers} {
        set layers_ok 0
      }
    }
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend wrong "$name unplaced"
    continue
  }
  set side [port_side $bterm]
  lassign [port_centre $bterm] px py
  set span {}
  if {[regexp {^s_axis_tdata\[(\d+)\]$} $name -> bit]} {
    set expected west
    set span [expr {$bit < 64 ? [channel_span $macros fs_lo0 fs_lo1] : [channel_span $macros fs_hi0 fs_hi1]}]
  } elseif {[string match s_axis_* $name]} {
    set expected west
    set span [channel_span $macros fs_lo1 fs_hi0]
  } elseif {[string match m_axis_* $name]} {
    set expected east
  } elseif {[string match ahb_* $name] || $name in {hclk hresetn}} {
    set expected north
  } elseif {[regexp {^(clk|rst_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} {
    set expected south
  } else {
    set expected unknown
  }
  if {$side ne $expected} {
    lappend wrong "$name on $side, not $expected"
  } elseif {$span ne "" && ($py < [lindex $span 0] || $py > [lindex $span 1])} {
    lappend wrong "$name at y [format %.1f $py] outside [lindex $span 0] to [lindex $span 1]"
  }
}
verdict pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] ports misplaced [lrange $wrong 0 4]"
verdict pin_layers $layers_ok "signals on Metal1 to Metal5, supplies on TopMetal1"

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getName] ni $signal_layers} {
        incr high_wires
      }
    }
  }
}
verdict signal_wires [expr {$high_wires == 0}] "$high_wires wire shapes above Metal5"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Port behind a net, through buffers, inverters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set registers [dict create]
set enable_wrong 0
set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  dict set registers [$inst getName] [source_port [[$inst findITerm CLK] getNet]]
  if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
    incr enable_wrong
  }
}
verdict scan_flops [expr {$plain_flops == 0}] "$plain_flops flops without scan"
verdict scan_enable [expr {$enable_wrong == 0}] "$enable_wrong scan enables off scan_en"

# Next register of a chain from a net: the one scan input that it reaches,
# through buffers only.
proc next_on_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return 0
}

proc first_stage {inst} {
  upvar #0 registers registers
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
    if {[dict exists $registers [$source getName]]} {
      return [expr {[dict get $registers [$source getName]] ne [dict get $registers [$inst getName]]}]
    }
    if {![string match sg13g2_buf* $master]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

set seen [dict create]
set lengths {}
for {set chain 0} {$chain <= $fabric_chain} {incr chain} {
  set clock [expr {$chain == $fabric_chain ? "hclk" : "clk"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    verdict chain_$chain 0 "no scan_in\[$chain\]"
    continue
  }
  set net [$scan_in getNet]
  set count 0
  set problem ""
  set last ""
  while {1} {
    set next [next_on_chain $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      set problem "fans out to [llength $next] scan inputs after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set last [lindex $next 0]
    if {[dict exists $seen [$last getName]]} {
      set problem "[$last getName] twice"
      break
    }
    dict set seen [$last getName] $chain
    if {[dict get $registers [$last getName]] ne $clock} {
      set problem "[$last getName] on [dict get $registers [$last getName]]"
      break
    }
    incr count
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL"} {
      set problem "[$last getName] drives nothing"
      break
    }
  }
  if {$problem eq "" && ![reaches_port $net "scan_out\[$chain\]"]} {
    set problem "does not end on scan_out\[$chain\]"
  }
  if {$problem eq "" && $last ne "" && [first_stage $last]} {
    set problem "ends on the synchronizer stage [$last getName]"
  }
  verdict chain_$chain [expr {$problem eq "" && $count > 0}] "$count registers on $clock $problem"
  if {$chain < $main_chains} {
    lappend lengths $count
  }
}

set loose [expr {[dict size $registers] - [dict size $seen]}]
verdict chains_complete [expr {$loose == 0}] "$loose of [dict size $registers] scan flops on no chain"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
verdict chains_balanced [expr {$shortest > 0 && $longest <= $chain_spread * $shortest}] \
  "main chains $shortest to $longest registers"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
