# ==============================================================================
# change_a.tcl   Ready for a registered-ready stream source
# ==============================================================================

# ready_d  = ready_d(A) & ~(other_busy & &write_pointer_d[8:1])
# window_d = ready_d | tready_q | (window_q & s_axis_tvalid)
# accept   = s_axis_tvalid & window_q, so every load of tready_q but the port
# and the scan chain moves to window_q.

set ready_flop [register u_in.tready_q]
set pointer    {}
for {set bit 1} {$bit <= 8} {incr bit} {
  lappend pointer [pin_net [register "u_in.write_pointer\[$bit\]"] D]
}
set pair0_busy [pin_net [register "u_in.pair_state\[1\]"] Q]
set pair1_busy [pin_net [register "u_in.pair_state\[3\]"] Q]
set fill_pair  [pin_net [register u_in.fill_pair_q] Q]
set ready_d    [pin_net $ready_flop D]
set ready_q    [pin_net $ready_flop Q]
set reset      [pin_net $ready_flop RESET_B]
set valid      [port_net s_axis_tvalid]

# Two entries left: write_pointer_d[8:1] all ones
set pair_low  {}
for {set k 0} {$k < 4} {incr k} {
  lappend pair_low [spare_gate a sg13g2_nand2_1 $ready_flop \
    [list A [lindex $pointer [expr {2 * $k}]] B [lindex $pointer [expr {2 * $k + 1}]]] \
    Y eco_a_pointer_pair_n$k]
}
set low_half  [spare_gate a sg13g2_nor2_1 $ready_flop \
  [list A [lindex $pair_low 0] B [lindex $pair_low 1]] Y eco_a_pointer_low]
set high_half [spare_gate a sg13g2_nor2_1 $ready_flop \
  [list A [lindex $pair_low 2] B [lindex $pair_low 3]] Y eco_a_pointer_high]
set near_full_n [spare_gate a sg13g2_nand2_1 $ready_flop \
  [list A $low_half B $high_half] Y eco_a_near_full_n]

# The other pair holds a frame
set other_busy [spare_gate a sg13g2_mux2_1 $ready_flop \
  [list A0 $pair1_busy A1 $pair0_busy S $fill_pair] X eco_a_other_busy]
set other_free [spare_gate a sg13g2_inv_2 $ready_flop \
  [list A $other_busy] Y eco_a_other_free]

# New ready
set ready_new_n [spare_gate a sg13g2_o21ai_1 $ready_flop \
  [list A1 $near_full_n A2 $other_free B1 $ready_d] Y eco_a_ready_d_n]
set ready_new [spare_gate a sg13g2_inv_2 $ready_flop \
  [list A $ready_new_n] Y eco_a_ready_d]

# Acceptance window
set ready_q_n [spare_gate a sg13g2_inv_2 $ready_flop \
  [list A $ready_q] Y eco_a_ready_q_n]
set ready_inverter $::last_spare
set window_d [new_net eco_a_window_d]
set window_q [spare_flop a $ready_flop $window_d $reset u_in.window_q]
set window_flop $::last_spare
set window_hold_n [spare_gate a sg13g2_a21oi_1 $ready_flop \
  [list A1 $window_q A2 $valid B1 $ready_new] Y eco_a_window_hold_n]
spare_gate a sg13g2_nand2_1 $ready_flop \
  [list A $window_hold_n B $ready_q_n] Y eco_a_window_d

# ------------------------------------------------------------------------------
# Existing pins
# ------------------------------------------------------------------------------

rewire [$ready_flop findITerm D] $ready_new

# tready_q keeps the port, the scan chain and its own inverter. Its other
# loads move to window_q, and those behind an odd number of inverters of the
# port's repeater chain to the flop's inverted output.
set window_q_n [new_net eco_a_window_q_n]
[$window_flop findITerm Q_N] connect $window_q_n

proc move_loads {net inverted keep_inst window_q window_q_n} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] || $pin eq "SCD" || $inst eq $keep_inst} {
      continue
    }
    if {[is_repeater $inst]} {
      set output [repeater_output $inst]
      if {![port_only $output s_axis_tready]} {
        set odd [string match sg13g2_inv_* [[$inst getMaster] getName]]
        move_loads $output [expr {$inverted ^ $odd}] "" $window_q $window_q_n
      }
      continue
    }
    rewire $iterm [expr {$inverted ? $window_q_n : $window_q}]
  }
}
move_loads $ready_q 0 $ready_inverter $window_q $window_q_n
