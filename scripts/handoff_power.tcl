# ==============================================================================
# handoff_power.tcl   Workload power of a layout at one corner
# ==============================================================================

set corner $::env(HANDOFF_CORNER)

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS_$corner) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# Functional constraints, with the port drivers and loads
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Workload activity
# Each line names a pin or port with dots for its hierarchy and gives its
# transitions per second and its duty.
set activity [dict create]
set file [open $::env(HANDOFF_ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [string map {\\ {}} $name] [list $density $duty]
  }
}
close $file
if {[dict size $activity] == 0} {
  error "no activity in $::env(HANDOFF_ACTIVITY)"
}

set annotated 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  } else {
    lappend missing $name
  }
}
foreach port [all_inputs] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
puts "ACTIVITY pins $annotated, without activity [llength $missing]"
foreach name [lrange $missing 0 19] {
  puts "WITHOUT $name"
}

report_power -digits 6
