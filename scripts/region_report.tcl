# ==============================================================================
# region_report.tcl   Cell density and global-route congestion by region
# ==============================================================================

# Reads a placed layout, routes it globally with the flow's layers and
# capacities, and reports for each region of the floorplan its free row area,
# the standard cells whose centre lies in it, and the router's congestion in
# its global-route cells. The regions are found from the macros, so every
# outline gets its own. With LAYOUT_IMAGE set, the congestion map is saved.
#
# The router finishes with any overflow left, so that a congested trial can
# be measured, and the report counts the cells over capacity. Every region
# must hold rows and global-route cells, or the script stops with an error:
# a report without a region is no report.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set halo  20.0

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

proc column_of {pattern} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend boxes [box_microns [$inst getBBox]]
    }
  }
  if {[llength $boxes] != 4} {
    error "expected four macros of $pattern, found [llength $boxes]"
  }
  return [lsort -real -index 1 $boxes]
}
set stores [column_of RM_IHPSG13_1P_*]
set banks  [column_of RM_IHPSG13_2P_*]

set store_x1 [expr {[lindex $stores 0 2] + $halo}]
set bank_x0  [expr {[lindex $banks 0 0] - $halo}]
set bank_x1  [expr {[lindex $banks 0 2] + $halo}]
set south_y1 [expr {min([lindex $stores 0 1], [lindex $banks 0 1]) - $halo}]

# Name, then boxes: x0 y0 x1 y1 each
set regions [list \
  "south strip"            [list [list $core_x0 $core_y0 $core_x1 $south_y1]] \
  "frame-store channels"   [list [list $core_x0 [lindex $stores 0 3] $store_x1 [lindex $stores 1 1]] \
                                 [list $core_x0 [lindex $stores 1 3] $store_x1 [lindex $stores 2 1]] \
                                 [list $core_x0 [lindex $stores 2 3] $store_x1 [lindex $stores 3 1]]] \
  "north of frame store"   [list [list $core_x0 [lindex $stores 3 3] $store_x1 $core_y1]] \
  "inner rows"             [list [list $store_x1 $south_y1 $bank_x0 $core_y1]] \
  "bank channels and gap"  [list [list $bank_x0 [lindex $banks 0 3] $bank_x1 [lindex $banks 1 1]] \
                                 [list $bank_x0 [lindex $banks 1 3] $bank_x1 [lindex $banks 2 1]] \
                                 [list $bank_x0 [lindex $banks 2 3] $bank_x1 [lindex $banks 3 1]]] \
  "north of banks"         [list [list $bank_x0 [lindex $banks 3 3] $bank_x1 $core_y1]] \
  "east region"            [list [list $bank_x1 $south_y1 $core_x1 $core_y1]]]

proc region_of {x y} {
  foreach {name boxes} $::regions {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        return $name
      }
    }
  }
  return ""
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$w > 0 && $h > 0 ? $w * $h : 0.0}]
}

# Free row area of each region
set free [dict create]
set cells [dict create]
foreach {name boxes} $regions {
  dict set free $name 0.0
  dict set cells $name 0.0
}
foreach row [$block getRows] {
  set row_box [box_microns [$row getBBox]]
  foreach {name boxes} $regions {
    foreach box $boxes {
      dict set free $name [expr {[dict get $free $name] + [overlap $row_box $box]}]
    }
  }
}

# Standard cells by the region of their centre, fillers left out
set outside 0.0
set total 0.0
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master getType] eq "CORE_SPACER"
      || [string match sg13g2_fill* [$master getName]] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set total [expr {$total + $area}]
  set name [region_of [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  if {$name eq ""} {
    set outside [expr {$outside + $area}]
  } else {
    dict set cells $name [expr {[dict get $cells $name] + $area}]
  }
  set unit "(other)"
  regexp {^(u_[a-z_]+?)[./]} [$inst getName] -> unit
  dict set unit_cells $unit $name [expr {([dict exists $unit_cells $unit $name]
    ? [dict get $unit_cells $unit $name] : 0.0) + $area}]
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $::env(REGION_REPORT).congestion.rpt

set heatmap $::env(REGION_REPORT).heatmap.csv
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $heatmap

# Global-route cells by region: mean and highest use, and cells over capacity
set usage [dict create]
foreach {name boxes} $regions {
  dict set usage $name [list 0 0.0 0.0 0]
}
set handle [open $heatmap]
set header [gets $handle]
set read_cells 0
while {[gets $handle line] >= 0} {
  set fields [split $line ","]
  if {[llength $fields] < 5} {
    error "heat map line not understood: $line"
  }
  lassign $fields x0 y0 x1 y1 value
  incr read_cells
  set name [region_of [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  if {$name eq ""} {
    continue
  }
  lassign [dict get $usage $name] count sum most over
  incr count
  set sum  [expr {$sum + $value}]
  set most [expr {max($most, $value)}]
  if {$value > 100.0} {
    incr over
  }
  dict set usage $name [list $count $sum $most $over]
}
close $handle
if {$read_cells == 0} {
  error "heat map $heatmap holds no cells"
}

# Overflowing global-route cells from the router's own report
set overflow_markers 0
if {[file exists $::env(REGION_REPORT).congestion.rpt]} {
  set handle [open $::env(REGION_REPORT).congestion.rpt]
  set overflow_markers [regexp -all -line {^\s*bbox} [read $handle]]
  close $handle
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set out [open $::env(REGION_REPORT) w]
proc say {out line} {
  puts $line
  puts $out $line
}
say $out "# Density and global-route congestion by region of $::env(LAYOUT_DEF)"
say $out [format "%-22s %12s %12s %8s %8s %8s %8s %6s" region "free um2" "cells um2" density \
  "gcells" "mean %" "max %" "over"]
set short 0
foreach {name boxes} $regions {
  set free_area [dict get $free $name]
  set cell_area [dict get $cells $name]
  lassign [dict get $usage $name] count sum most over
  if {$free_area <= 0.0 || $count == 0} {
    incr short
    say $out [format "%-22s no rows or no global-route cells" $name]
    continue
  }
  say $out [format "%-22s %12.0f %12.0f %7.1f%% %8d %8.1f %8.1f %6d" $name $free_area $cell_area \
    [expr {100.0 * $cell_area / $free_area}] $count [expr {$sum / $count}] $most $over]
}
set free_total 0.0
foreach {name area} $free {
  set free_total [expr {$free_total + $area}]
}
say $out [format "%-22s %12.0f %12.0f %7.1f%%" "all free rows" $free_total $total [expr {100.0 * $total / $free_total}]]
say $out [format "cells outside the regions %.0f um2" $outside]
say $out ""
say $out "# Share of each unit's cell area by region (%), in the order above"
set header [format "%-16s %10s" unit "um2"]
foreach {name boxes} $regions {
  append header [format " %8s" [string range [lindex $name 0] 0 7]]
}
say $out $header
foreach unit [lsort [dict keys $unit_cells]] {
  set sum 0.0
  dict for {name area} [dict get $unit_cells $unit] {
    set sum [expr {$sum + $area}]
  }
  set line [format "%-16s %10.0f" $unit $sum]
  foreach {name boxes} $regions {
    set area [expr {[dict exists $unit_cells $unit $name] ? [dict get $unit_cells $unit $name] : 0.0}]
    append line [format " %8.1f" [expr {100.0 * $area / $sum}]]
  }
  say $out $line
}
say $out "congestion report markers $overflow_markers"
close $out
if {$short} {
  error "$short regions without rows or global-route cells"
}

if {[info exists ::env(LAYOUT_IMAGE)]} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  set die [$block getDieArea]
  set width 1600
  if {[info exists ::env(LAYOUT_WIDTH)]} {
    set width $::env(LAYOUT_WIDTH)
  }
  save_image -area [list {*}[box_microns $die]] -width $width $::env(LAYOUT_IMAGE)
}
exit
