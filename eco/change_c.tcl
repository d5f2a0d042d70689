# ==============================================================================
# change_c.tcl   Running flag's synchronizer resets to "in reset"
# ==============================================================================

# Synthesis built the synchronizer's reset value of 1 by keeping both stages
# inverted: the first stage samples an inverter of the running flag, and the
# second stage's Q is running_seen inverted, read as such by the front end.
# The first stage now samples the flag itself, so the flops' reset means
# running_seen = 0, and a spare inverter gives the front end's logic its
# inverted value back. The scan chain keeps Q, so shifted data passes no
# inverter. The old inverter keeps its input and loses its load.

set first_flop  [register u_ahb.u_running_sync.first_stage]
set second_flop [register u_ahb.u_running_sync.second_stage]
set flag_flop   [register u_ctrl.running]
set running     [pin_net $flag_flop Q]
set first_d     [pin_net $first_flop D]
set seen        [pin_net $second_flop Q]

# Both stages must still hold the inverted flag, or the change is made twice
set inverter ""
foreach iterm [$first_d getITerms] {
  if {[$iterm isOutputSignal]} {
    set inverter [$iterm getInst]
  }
}
if {$inverter eq "" || ![string match sg13g2_inv_* [[$inverter getMaster] getName]] \
    || [pin_net $inverter A] ne $running} {
  error "u_ahb.u_running_sync.first_stage does not sample an inverter of u_ctrl.running"
}
if {[pin_net $second_flop D] ne [pin_net $first_flop Q]} {
  error "u_ahb.u_running_sync stages are not in series"
}
if {![string match {*_DFF_PN1_} [$first_flop getName]] || ![string match {*_DFF_PN1_} [$second_flop getName]]} {
  error "u_ahb.u_running_sync stages are not the reset-to-1 registers of the base"
}

# Loads of the inverted running_seen, scan data left out
set logic_loads {}
foreach iterm [$seen getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
    continue
  }
  lappend logic_loads $iterm
}
if {[llength $logic_loads] == 0} {
  error "u_ahb.u_running_sync.second_stage drives no logic"
}

# The flag's net takes the change's name, by which the gate count finds the
# first stage's new data pin
$running rename eco_c_running
touch $running
rewire [$first_flop findITerm D] $running

# Inverted running_seen for the front end
set seen_n [spare_gate c sg13g2_inv_2 $second_flop [list A $seen] Y eco_c_running_seen_n]
foreach iterm $logic_loads {
  rewire $iterm $seen_n
}
