# ==============================================================================
# scan_replace.tcl   Swap every flip-flop for its scan twin
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "net scan_en not found"
}

# Flops and twins
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match sg13g2_df* $name]} {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
  if {$twin eq "NULL"} {
    error "flop [$inst getName] ($name) has no scan twin"
  }
  lappend flops $inst $twin
}

# Swap
# The twin has two more pins, which the database refuses in a plain master
# swap, so each flop is made anew under its own name with its own nets.
foreach {inst twin} $flops {
  set name        [$inst getName]
  set location    [$inst getLocation]
  set status      [$inst getPlacementStatus]
  set orient      [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
}

utl::info FLW 910 "[expr {[llength $flops] / 2}] flops swapped for scan flops"
