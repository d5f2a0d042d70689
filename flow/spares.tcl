# ==============================================================================
# spares.tcl   Spare-cell groups for metal-only changes
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set grid_pitch      200.0
set store_spacing   190.0
set bank_spacing    150.0
set halo            20.0
set reach           148.0
set area_share      0.025
set raster          10.0

# Group contents, one list a row. A group by the AHB-Lite front end has one
# more flop at the end of each row, on the fabric clock.
set ::group_rows {
  {sg13g2_sdfrbp_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_mux2_1}
  {sg13g2_sdfrbp_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_2 sg13g2_buf_2 sg13g2_o21ai_1 sg13g2_xor2_1}
}
set ::fabric_flop  sg13g2_sdfrbp_1
set ::fanout_limit 8

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc row_width {masters} {
  set width 0.0
  foreach name $masters {
    set width [expr {$width + [microns [[[ord::get_db] findMaster $name] getWidth]]}]
  }
  return $width
}

# Inputs tied low: all of a gate's, and the data input of a flop
proc tied_inputs {master_name} {
  if {[string match sg13g2_sdf* $master_name]} {
    return 1
  }
  set count 0
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# A row's cells with its tie cells, one low tie for each fanout limit of
# inputs and one high tie in the first row for the flops' resets
proc row_masters {row first fabric} {
  if {$fabric} {
    lappend row $::fabric_flop
  }
  set inputs 0
  foreach name $row {
    incr inputs [tied_inputs $name]
  }
  for {set k 0} {$k < ($inputs + $::fanout_limit - 1) / $::fanout_limit} {incr k} {
    lappend row sg13g2_tielo
  }
  if {$first} {
    lappend row sg13g2_tiehi
  }
  return $row
}

proc group_width {fabric} {
  set width 0.0
  set first 1
  foreach row $::group_rows {
    set width [expr {max($width, [row_width [row_masters $row $first $fabric]])}]
    set first 0
  }
  return $width
}

# ------------------------------------------------------------------------------
# Clock nets
# ------------------------------------------------------------------------------

# Walks a clock net back to its port, noting whether a clock gate is passed
proc clock_source {net} {
  set gated 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input ne "NULL"} {
      set gated 1
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list "" $gated]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Spare flops join the ungated clock net and the scan enable net of the
# nearest register of their clock, so that they hang on existing leaves.
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [clock_source $clock_net] port gated
  if {!$gated} {
    lappend registers [list {*}[centre $inst] $port $clock_net [[$inst findITerm SCE] getNet]]
  }
}

proc nearest_register {x y port} {
  upvar registers registers
  set best ""
  set best_distance 1e9
  foreach register $registers {
    lassign $register rx ry rport
    if {$rport ne $port} {
      continue
    }
    set distance [expr {hypot($rx - $x, $ry - $y)}]
    if {$distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register on an ungated $port net"
  }
  return [lrange $best 3 4]
}

# ------------------------------------------------------------------------------
# Free rows
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

set row_height  0.0
set site_width  0.0
set row_pieces  [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  dict lappend row_pieces $y [list [microns [$box xMin]] [microns [$box xMax]] [$row getOrient]]
  set row_height [microns [[$row getSite] getHeight]]
  set site_width [microns [[$row getSite] getWidth]]
}
set row_ys [lsort -integer [dict keys $row_pieces]]

# A group takes two rows, so its places are where a row and the one above
# both run.
set pairs {}
for {set index 0} {$index < [llength $row_ys] - 1} {incr index} {
  set lower [lindex $row_ys $index]
  set upper [lindex $row_ys [expr {$index + 1}]]
  if {[microns [expr {$upper - $lower}]] > $row_height + 0.001} {
    continue
  }
  foreach piece_low [dict get $row_pieces $lower] {
    foreach piece_up [dict get $row_pieces $upper] {
      set x0 [expr {max([lindex $piece_low 0], [lindex $piece_up 0])}]
      set x1 [expr {min([lindex $piece_low 1], [lindex $piece_up 1])}]
      if {$x1 > $x0} {
        lappend pairs [list [microns $lower] $x0 $x1 [lindex $piece_low 2] [lindex $piece_up 2]]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

set groups {}

# Fabric-clock registers mark the AHB-Lite front end
set fabric_x0 $core_x1
set fabric_y0 $core_y1
set fabric_x1 $core_x0
set fabric_y1 $core_y0
foreach register $registers {
  lassign $register x y port
  if {$port eq "hclk"} {
    set fabric_x0 [expr {min($fabric_x0, $x)}]
    set fabric_y0 [expr {min($fabric_y0, $y)}]
    set fabric_x1 [expr {max($fabric_x1, $x)}]
    set fabric_y1 [expr {max($fabric_y1, $y)}]
  }
}

proc near_front_end {x y} {
  upvar fabric_x0 x0 fabric_y0 y0 fabric_x1 x1 fabric_y1 y1 grid_pitch pitch
  set margin [expr {$pitch / 2.0}]
  return [expr {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin}]
}

proc overlaps {x y width groups} {
  upvar row_height row_height
  foreach group $groups {
    lassign $group gx gy gwidth
    if {$x < $gx + $gwidth && $gx < $x + $width && $y < $gy + 2 * $row_height && $gy < $y + 2 * $row_height} {
      return 1
    }
  }
  return 0
}

# Nearest free place of a group to a point, as {x y width orients fabric}
proc find_place {target_x target_y groups} {
  upvar pairs pairs row_height row_height site_width site_width
  upvar fabric_x0 fabric_x0 fabric_y0 fabric_y0 fabric_x1 fabric_x1 fabric_y1 fabric_y1 grid_pitch grid_pitch
  set fabric [near_front_end $target_x $target_y]
  set width [group_width $fabric]
  set best ""
  set best_distance 1e9
  foreach pair $pairs {
    lassign $pair y x0 x1 orient_low orient_up
    set dy [expr {abs($y + $row_height - $target_y)}]
    if {$dy >= $best_distance} {
      continue
    }
    if {$x1 - $x0 < $width} {
      continue
    }
    set start [expr {min(max($target_x - $width / 2.0, $x0), $x1 - $width)}]
    set start [expr {$x0 + $site_width * floor(($start - $x0) / $site_width)}]
    for {set step 0} {$step < 40} {incr step} {
      foreach x [list [expr {$start + $step * ($width + $site_width)}] [expr {$start - $step * ($width + $site_width)}]] {
        if {$x < $x0 || $x + $width > $x1 || [overlaps $x $y $width $groups]} {
          continue
        }
        set distance [expr {hypot($x + $width / 2.0 - $target_x, $dy)}]
        if {$distance < $best_distance} {
          set best [list $x $y $width $orient_low $orient_up $fabric]
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        break
      }
    }
  }
  return $best
}

proc add_group {target_x target_y} {
  upvar groups groups
  set place [uplevel [list find_place $target_x $target_y $groups]]
  if {$place ne ""} {
    lappend groups $place
  }
  return $place
}

# Both long edges of every macro. A group stands a halo and a row off the
# edge, so the spacing also keeps the middle of the macro within reach.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set spacing [expr {[regexp {xb[0-3][./]u_macro$} [$inst getName]] ? $bank_spacing : $store_spacing}]
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set depth [expr {[microns [$box dy]] / 2.0 + $halo + 1.5 * $row_height}]
  set spacing [expr {min($spacing, 2.0 * sqrt($reach * $reach - $depth * $depth))}]
  set count [expr {int(ceil(($x1 - $x0) / $spacing))}]
  foreach y [list [microns [$box yMin]] [microns [$box yMax]]] {
    for {set k 0} {$k < $count} {incr k} {
      add_group [expr {$x0 + ($k + 0.5) * ($x1 - $x0) / $count}] $y
    }
  }
}

set edge_groups [llength $groups]

# Grid over the open regions, spread evenly over the core
set columns [expr {int(ceil(($core_x1 - $core_x0) / $grid_pitch))}]
set lines   [expr {int(ceil(($core_y1 - $core_y0) / $grid_pitch))}]
for {set i 0} {$i < $columns} {incr i} {
  set x [expr {$core_x0 + ($i + 0.5) * ($core_x1 - $core_x0) / $columns}]
  for {set j 0} {$j < $lines} {incr j} {
    set y [expr {$core_y0 + ($j + 0.5) * ($core_y1 - $core_y0) / $lines}]
    set crowded 0
    foreach group $groups {
      lassign $group gx gy gwidth
      if {hypot($gx + $gwidth / 2.0 - $x, $gy + $row_height - $y) < $grid_pitch / 2.0} {
        set crowded 1
        break
      }
    }
    set inside 0
    foreach pair $pairs {
      lassign $pair py px0 px1
      if {$y >= $py && $y < $py + 2 * $row_height && $x >= $px0 && $x < $px1} {
        set inside 1
        break
      }
    }
    if {$inside && !$crowded} {
      add_group $x $y
    }
  }
}

set grid_groups [expr {[llength $groups] - $edge_groups}]

# ------------------------------------------------------------------------------
# Coverage and area
# ------------------------------------------------------------------------------

set points {}
for {set x $core_x0} {$x <= $core_x1} {set x [expr {$x + $raster}]} {
  for {set y $core_y0} {$y <= $core_y1} {set y [expr {$y + $raster}]} {
    lappend points $x $y
  }
}

# Distance from each raster point to its nearest group, kept up to date
set nearest [lrepeat [expr {[llength $points] / 2}] 1e9]

proc note_group {group} {
  upvar points points nearest nearest row_height row_height
  lassign $group x y width
  set centre_x [expr {$x + $width / 2.0}]
  set centre_y [expr {$y + $row_height}]
  set updated {}
  foreach {px py} $points distance $nearest {
    set new [expr {hypot($centre_x - $px, $centre_y - $py)}]
    lappend updated [expr {$new < $distance ? $new : $distance}]
  }
  set nearest $updated
}

proc farthest_point {} {
  upvar points points nearest nearest
  set worst 0
  set index 0
  foreach distance $nearest {
    if {$distance > [lindex $nearest $worst]} {
      set worst $index
    }
    incr index
  }
  return [list {*}[lrange $points [expr {2 * $worst}] [expr {2 * $worst + 1}]] [lindex $nearest $worst]]
}

foreach group $groups {
  note_group $group
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set group_area 0.0
foreach row $::group_rows {
  foreach name $row {
    set master [$db findMaster $name]
    set group_area [expr {$group_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# Gaps first, then more groups where they are farthest apart until the area
# share allows for the clock tree and repair still to come.
while {1} {
  lassign [farthest_point] x y distance
  set short_of_area [expr {[llength $groups] * $group_area < $area_share * $cell_area}]
  if {$distance <= $reach && !$short_of_area} {
    break
  }
  set place [add_group $x $y]
  if {$place eq ""} {
    error "no free place for a spare group near $x $y"
  }
  note_group $place
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

proc new_cell {name master x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  return $inst
}

set number 0
set spare_cells {}
set tie_nets {}
foreach group $groups {
  lassign $group x y width orient_low orient_up fabric
  set high  ""
  set flops {}
  set first 1
  foreach row $::group_rows row_y [list $y [expr {$y + $row_height}]] orient [list $orient_low $orient_up] {
    set cell_x $x
    set index  0
    set inputs {}
    set lows   {}
    foreach master [row_masters $row $first $fabric] {
      set inst [new_cell "spare_${number}_$index[expr {$first ? "a" : "b"}]" $master $cell_x $row_y $orient]
      set cell_x [expr {$cell_x + [microns [[$inst getMaster] getWidth]]}]
      incr index
      switch -glob -- $master {
        sg13g2_tielo {
          lappend lows $inst
        }
        sg13g2_tiehi {
          set high $inst
        }
        sg13g2_sdf* {
          set port [expr {$fabric && $index == [llength $row] + 1 ? "hclk" : "clk"}]
          lassign [nearest_register $cell_x $row_y $port] clock_net enable_net
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm SCE] connect $enable_net
          lappend inputs [$inst findITerm D]
          lappend flops $inst
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              lappend inputs $iterm
            }
          }
        }
      }
      if {![string match sg13g2_sdf* $master]} {
        lappend spare_cells [$inst getName]
      }
    }

    # Low ties, each to at most the fanout limit of inputs
    set k 0
    foreach tie $lows {
      set net [odb::dbNet_create $block "[$tie getName]_low"]
      [$tie findITerm L_LO] connect $net
      lappend tie_nets [$net getName]
      foreach iterm [lrange $inputs $k [expr {$k + $::fanout_limit - 1}]] {
        $iterm connect $net
      }
      incr k $::fanout_limit
    }
    set first 0
  }

  set net [odb::dbNet_create $block "spare_${number}_high"]
  [$high findITerm L_HI] connect $net
  lappend tie_nets [$net getName]
  foreach flop $flops {
    [$flop findITerm RESET_B] connect $net
  }
  incr number
}

# Flops stay free of dont_touch, or the clock tree builder stops at them
set_dont_touch [get_cells $spare_cells]
set_dont_touch [get_nets $tie_nets]
global_connect

lassign [farthest_point] - - distance
utl::info FLW 921 "spare groups: $edge_groups by macros, $grid_groups on the grid, [expr {[llength $groups] - $edge_groups - $grid_groups}] for reach and area"
utl::info FLW 920 [format "%d spare groups, %.0f um2, %.2f %% of the cell area, farthest point %.0f um" \
  [llength $groups] [expr {[llength $groups] * $group_area}] \
  [expr {100.0 * [llength $groups] * $group_area / $cell_area}] $distance]
