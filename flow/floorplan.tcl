# ==============================================================================
# floorplan.tcl   Outline, macros and pins of sccd
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set site  [[lindex [$block getRows] 0] getSite]

set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ------------------------------------------------------------------------------
# Measured area
# ------------------------------------------------------------------------------

# The scan swap comes after this step, so every flop is counted at the area of
# its scan twin. The flow's first outline counted the plain flops, which is why
# the core is sized again here. Tie cells are left out: the flow has just given
# every tied pin its own, and placement merges most of them again.
set cell_area  0.0
set macro_area 0.0
set unit_area  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[string match sg13g2_tie* [$master getName]]} {
    continue
  }
  set area [master_area $master]
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
    set area [master_area $twin]
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(u_[a-z_]+?)[./]} [$inst getName] -> unit]} {
    if {![dict exists $unit_area $unit]} {
      dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
  }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline froze with the RTL, sized from 820,200 um2 of scan-size cells
# and 954,336 um2 of macros at 53% utilization. Later netlists keep it, and
# the utilization that they reach is printed. A derivative with an outline
# of its own names its utilization and measured cell area, and may round the
# width down to whole sites, so that its utilization is not below its target.
set utilization 0.53
set aspect      1.5
set cell_frozen 820200.0
set round_width round
if {[info exists ::env(FLOORPLAN_UTILIZATION)]} {
  set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
  set cell_frozen $::env(FLOORPLAN_CELL_AREA)
}
if {[info exists ::env(FLOORPLAN_WIDTH_ROUNDING)]} {
  set round_width $::env(FLOORPLAN_WIDTH_ROUNDING)
}
if {$round_width ni {round floor}} {
  error "width rounding $round_width is neither round nor floor"
}
set frozen_area [expr {$cell_frozen + 954336.0}]

set core_area   [expr {$frozen_area / $utilization}]
set core_sites  [expr {sqrt($core_area * $aspect) / $site_width}]
set core_sites  [expr {$round_width eq "floor" ? floor($core_sites) : round($core_sites)}]
set core_width  [expr {$site_width * $core_sites}]
set core_height [expr {$row_height * round($core_width / $aspect / $row_height)}]

# The block has no ring: the margin only carries the pins and their stubs
set margin_x [expr {24 * $site_width}]
set margin_y [expr {3 * $row_height}]

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $margin_x}]
set die_y1  [expr {$core_y1 + $margin_y}]

initialize_floorplan \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      [$site getName]
source $::env(MAKE_TRACKS)

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set halo          20.0
set channel_store 100.0
set channel_bank  120.0
set gap_bank      80.0
set least_region  100.0

# Both columns stand on six rows below the halo, enough for a line of spare
# groups and the main clock's feed to the eastern spine. A wider strip would
# lengthen the clock's way up to CH_H.
set south_strip [expr {$halo + 6 * $row_height}]

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![regexp {(fs_lo[01]|fs_hi[01]|xb[0-3])[./]u_macro$} [$inst getName] -> key]} {
    error "macro [$inst getName] has no place in the floorplan"
  }
  dict set macros $key $inst
}
foreach key {fs_lo0 fs_lo1 fs_hi0 fs_hi1 xb0 xb1 xb2 xb3} {
  if {![dict exists $macros $key]} {
    error "macro $key not found"
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc place_column {macros x y stack} {
  foreach {key orient space} $stack {
    set inst [dict get $macros $key]
    lassign [macro_size $inst] width height
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set y [expr {$y + $height + $space}]
  }
}

# Frame store
lassign [macro_size [dict get $macros fs_lo0]] store_width store_height
set store_x [expr {$site_width * ceil(($core_x0 + $halo) / $site_width)}]
set store_y [expr {$core_y0 + $south_strip}]

# The bank column stands where the free rows on either side hold the units
# of that side at one density: the input, frame store and inner SISO to the
# west, the outer SISO, control, output and AHB-Lite front end to the east.
# A derivative that places control and the front end north of the frame
# store counts them to the west.
set west_units {u_in u_fstore u_inner}
set east_units {u_outer u_ctrl u_out u_ahb}
if {[info exists ::env(BANK_WEST_UNITS)]} {
  set west_units $::env(BANK_WEST_UNITS)
  set east_units $::env(BANK_EAST_UNITS)
}
lassign [macro_size [dict get $macros xb0]] bank_width bank_height
set store_blocked [expr {4 * ($store_width + 2 * $halo) * ($store_height + 2 * $halo)}]
set bank_top      [expr {$store_y + 4 * $bank_height + 2 * $channel_bank + $gap_bank}]
set north_free    [expr {($bank_width + 2 * $halo) * ($core_y1 - $bank_top - $halo)}]
set west_area 0.0
set east_area 0.0
foreach {unit area} $unit_area {
  if {$unit in $west_units} {
    set west_area [expr {$west_area + $area}]
  } elseif {$unit in $east_units} {
    set east_area [expr {$east_area + $area}]
  }
}
if {$west_area == 0.0 || $east_area == 0.0} {
  error "units of the data flow not found in the netlist"
}
set bank_x [expr {($west_area * (($core_x1 - $bank_width - $halo) * $core_height + $north_free)
                  + $east_area * (($core_x0 + $halo) * $core_height + $store_blocked))
                  / ($core_height * ($west_area + $east_area))}]
set bank_x_least [expr {$store_x + $store_width + 2 * $halo + $least_region}]
set bank_x_most  [expr {$core_x1 - $bank_width - $halo - $least_region}]
if {$bank_x < $bank_x_least || $bank_x > $bank_x_most} {
  utl::warn FLW 901 "bank column at [format %.1f $bank_x] um held within the core"
  set bank_x [expr {min(max($bank_x, $bank_x_least), $bank_x_most)}]
}

# A speed grade keeps revision A's column, and with it the north pins and the
# grid over the banks, although its own unit areas would move the column. A
# derivative with an outline of its own sets "balance" to take the rule.
if {[info exists ::env(BANK_COLUMN_X)] && $::env(BANK_COLUMN_X) ne "balance"} {
  set bank_x $::env(BANK_COLUMN_X)
}
set bank_x [expr {$site_width * round($bank_x / $site_width)}]

if {$store_y + 4 * $store_height + 3 * $channel_store + $halo > $core_y1
    || $bank_top + $halo > $core_y1} {
  error "macro columns do not fit a core of [format %.1f $core_height] um"
}

place_column $macros $store_x $store_y [list \
  fs_lo0 MX $channel_store \
  fs_lo1 R0 $channel_store \
  fs_hi0 MX $channel_store \
  fs_hi1 R0 0]
place_column $macros $bank_x $store_y [list \
  xb0 MX $channel_bank \
  xb1 R0 $gap_bank \
  xb2 MX $channel_bank \
  xb3 R0 0]

cut_rows -halo_width_x $halo -halo_width_y $halo

# A derivative may hold some units to the strip north of the frame-store
# column, which other cells may share
if {[info exists ::env(NORTH_STORE_UNITS)]} {
  lassign [list [[dict get $macros fs_hi1] getBBox]] top_box
  set strip_x1 [expr {[microns [$top_box xMax]] + $halo}]
  set strip_y0 [expr {[microns [$top_box yMax]] + $halo}]
  set region [odb::dbRegion_create $block north_store_strip]
  odb::dbBox_create $region [expr {round($core_x0 * $dbu)}] [expr {round($strip_y0 * $dbu)}] \
    [expr {round($strip_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region north_store_units]
  set held 0
  foreach inst [$block getInsts] {
    foreach unit $::env(NORTH_STORE_UNITS) {
      if {[string match "${unit}.*" [$inst getName]] || [string match "${unit}/*" [$inst getName]]} {
        $group addInst $inst
        incr held
      }
    }
  }
  if {$held == 0} {
    error "no cells of $::env(NORTH_STORE_UNITS) to hold north of the frame store"
  }
  utl::info FLW 902 [format "%d cells of %s held north of the frame store, y %.2f to %.2f um" \
    $held $::env(NORTH_STORE_UNITS) $strip_y0 $core_y1]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc box_of {macros key} {
  set box [[dict get $macros $key] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc spread_pins {ports side from to} {
  set die [[ord::get_db_block] getDieArea]
  set die_x1 [microns [$die xMax]]
  set die_y1 [microns [$die yMax]]
  if {[llength $ports] == 0} {
    error "no ports for the $side edge"
  }
  set step [expr {($to - $from) / double([llength $ports])}]
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    switch -- $side {
      west  { set layer Metal3; set location [list 0 $position] }
      east  { set layer Metal3; set location [list $die_x1 $position] }
      south { set layer Metal2; set location [list $position 0] }
      north { set layer Metal2; set location [list $position $die_y1] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# West: each half of the tone energies in front of its own channel
lassign [box_of $macros fs_lo0] - - - channel_l_bottom
lassign [box_of $macros fs_lo1] - channel_l_top - channel_m_bottom
lassign [box_of $macros fs_hi0] - channel_m_top - channel_h_bottom
lassign [box_of $macros fs_hi1] - channel_h_top - -
set data_bits [ports_matching {^s_axis_tdata\[}]
spread_pins [lrange $data_bits 0 63]   west $channel_l_bottom $channel_l_top
spread_pins [lrange $data_bits 64 127] west $channel_h_bottom $channel_h_top
spread_pins [ports_matching {^s_axis_t(valid|last|ready)$}] west $channel_m_bottom $channel_m_top

# East: decoded stream on the middle third
spread_pins [concat [ports_matching {^m_axis_tdata\[}] [ports_matching {^m_axis_t(valid|last|ready)$}]] \
  east [expr {$core_y0 + $core_height / 3.0}] [expr {$core_y1 - $core_height / 3.0}]

# North: fabric clock, its reset and the AHB-Lite port over the bank column,
# or over the frame-store column where control and the front end stand north
# of it
lassign [box_of $macros xb3] bank_x0 - bank_x1 -
set north_x0 $bank_x0
set north_x1 $bank_x1
if {[info exists ::env(NORTH_PINS_OVER)] && $::env(NORTH_PINS_OVER) ne "banks"} {
  if {$::env(NORTH_PINS_OVER) ne "store"} {
    error "north pins over $::env(NORTH_PINS_OVER): neither banks nor store"
  }
  lassign [box_of $macros fs_hi1] north_x0 - north_x1 -
}
set ahb_inputs  {}
set ahb_outputs {}
foreach port [ports_matching {^ahb_}] {
  if {[[$block findBTerm $port] getIoType] eq "OUTPUT"} {
    lappend ahb_outputs $port
  } else {
    lappend ahb_inputs $port
  }
}
spread_pins [concat hclk hresetn $ahb_inputs $ahb_outputs] north $north_x0 $north_x1

# South: main clock in the middle, one pair of scan ports below each chain
set middle [expr {($core_x0 + $core_x1) / 2.0}]
spread_pins {rst_n clk scan_en test_mode} south [expr {$middle - 15.0}] [expr {$middle + 25.0}]
set strip [expr {$core_width / 8.0}]
for {set chain 0} {$chain < 8} {incr chain} {
  set centre [expr {$core_x0 + ($chain + 0.5) * $strip}]
  spread_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south \
    [expr {$centre - 10.0}] [expr {$centre + 10.0}]
}
set centre [expr {($bank_x0 + $bank_x1) / 2.0}]
spread_pins {scan_in[8] scan_out[8]} south [expr {$centre - 10.0}] [expr {$centre + 10.0}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the outline"
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "%-28s %12.1f um2" "standard cells, scan"  $cell_area]
puts [format "%-28s %12.1f um2" "macros"                $macro_area]
puts [format "%-28s %12.1f x %.2f um" "core"            $core_width $core_height]
puts [format "%-28s %12.1f x %.2f um" "die"             $die_x1 $die_y1]
puts [format "%-28s %12.2f %%" "utilization" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "%-28s %12.1f um2" "units west of the banks" $west_area]
puts [format "%-28s %12.1f um2" "units east of the banks" $east_area]
set west_free [expr {($bank_x - $halo - $core_x0) * $core_height - $store_blocked}]
set east_free [expr {($core_x1 - $bank_x - $bank_width - $halo) * $core_height + $north_free}]
puts [format "%-28s %12.1f um2, %.1f %% full" "free area west" $west_free [expr {100.0 * $west_area / $west_free}]]
puts [format "%-28s %12.1f um2, %.1f %% full" "free area east" $east_free [expr {100.0 * $east_area / $east_free}]]
foreach unit [lsort [dict keys $unit_area]] {
  puts [format "%-28s %12.1f um2" "unit $unit" [dict get $unit_area $unit]]
}
foreach key {fs_lo0 fs_lo1 fs_hi0 fs_hi1 xb0 xb1 xb2 xb3} {
  set inst [dict get $macros $key]
  lassign [box_of $macros $key] x0 y0 x1 y1
  puts [format "%-28s %8.2f %8.2f %8.2f %8.2f %s" $key $x0 $y0 $x1 $y1 [$inst getOrient]]
}
