# ==============================================================================
# change_a.tcl   Ready for a registered-ready stream source
# ==============================================================================

# tready_d = tready_d(A) & ~(other_busy & write_pointer >= 509)
# window_d = tready_q | ready_prev_q, with ready_prev_q the last tready_q
# accept   = s_axis_tvalid & window_q, so every load of tready_q but the port,
# the scan chain and the window's own gates moves to window_q. The threshold
# is taken from the registered pointer, since its next value arrives too late
# behind the stream's input budget.

set ready_flop [register u_in.tready_q]
set pointer    {}
for {set bit 0} {$bit <= 8} {incr bit} {
  lappend pointer [pin_net [register "u_in.write_pointer\[$bit\]"] Q]
}
set pair0_busy [pin_net [register "u_in.pair_state\[1\]"] Q]
set pair1_busy [pin_net [register "u_in.pair_state\[3\]"] Q]
set fill_pair  [pin_net [register u_in.fill_pair_q] Q]
set ready_d    [pin_net $ready_flop D]
set ready_q    [pin_net $ready_flop Q]
set reset      [pin_net $ready_flop RESET_B]

# Gates on the late ready path first, so that they take the nearest spares
set ready_new_n_net [new_net eco_a_ready_d_n]
set near_full_n_net [new_net eco_a_near_full_n]
set other_free_net  [new_net eco_a_other_free]
spare_gate a sg13g2_o21ai_1 $ready_flop \
  [list A1 $near_full_n_net A2 $other_free_net B1 $ready_d] Y eco_a_ready_d_n
set ready_new [spare_gate a sg13g2_inv_2 $ready_flop \
  [list A $ready_new_n_net] Y eco_a_ready_d]

# Acceptance window, ready high one or two cycles before
set window_d_net [new_net eco_a_window_d]
set window_q [spare_flop a $ready_flop $window_d_net $reset u_in.window_q]
set window_flop $::last_spare
set ready_prev [spare_flop a $ready_flop $ready_q $reset u_in.ready_prev_q]
set ready_prev_flop $::last_spare
set window_d_n [spare_gate a sg13g2_nor2_1 $ready_flop \
  [list A $ready_q B $ready_prev] Y eco_a_window_d_n]
set window_gate $::last_spare
spare_gate a sg13g2_inv_2 $ready_flop \
  [list A $window_d_n] Y eco_a_window_d

# At least 509 beats held: write_pointer[8:2] all ones and bit 1 or bit 0
set high_pair [spare_gate a sg13g2_nand2_1 $ready_flop \
  [list A [lindex $pointer 8] B [lindex $pointer 7]] Y eco_a_pointer_87_n]
set middle_pair [spare_gate a sg13g2_nand2_1 $ready_flop \
  [list A [lindex $pointer 6] B [lindex $pointer 5]] Y eco_a_pointer_65_n]
set low_pair [spare_gate a sg13g2_nand2_1 $ready_flop \
  [list A [lindex $pointer 4] B [lindex $pointer 3]] Y eco_a_pointer_43_n]
set pointer_1 [relieved a [lindex $pointer 1] $ready_flop eco_a_pointer_1]
set low_bits [spare_gate a sg13g2_o21ai_1 $ready_flop \
  [list A1 $pointer_1 A2 [lindex $pointer 0] B1 [lindex $pointer 2]] Y eco_a_pointer_210_n]
set high_half [spare_gate a sg13g2_nor2_1 $ready_flop \
  [list A $high_pair B $middle_pair] Y eco_a_pointer_high]
set low_half [spare_gate a sg13g2_nor2_1 $ready_flop \
  [list A $low_pair B $low_bits] Y eco_a_pointer_low]
spare_gate a sg13g2_nand2_1 $ready_flop \
  [list A $high_half B $low_half] Y eco_a_near_full_n

# The other pair holds a frame
set other_busy [spare_gate a sg13g2_mux2_1 $ready_flop \
  [list A0 $pair1_busy A1 $pair0_busy S $fill_pair] X eco_a_other_busy]
spare_gate a sg13g2_inv_2 $ready_flop \
  [list A $other_busy] Y eco_a_other_free

# ------------------------------------------------------------------------------
# Existing pins
# ------------------------------------------------------------------------------

rewire [$ready_flop findITerm D] $ready_new

# tready_q keeps the port, the scan chain and the window's gate and flop.
# Its other loads move to window_q, and those behind an odd number of
# inverters of the port's repeater chain to the flop's inverted output.
set window_q_n [new_net eco_a_window_q_n]
[$window_flop findITerm Q_N] connect $window_q_n

proc move_loads {net inverted keep window_q window_q_n} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] || $pin eq "SCD" || [lsearch -exact $keep $inst] >= 0} {
      continue
    }
    if {[is_repeater $inst]} {
      set output [repeater_output $inst]
      if {![port_only $output s_axis_tready]} {
        set odd [string match sg13g2_inv_* [[$inst getMaster] getName]]
        move_loads $output [expr {$inverted ^ $odd}] {} $window_q $window_q_n
      }
      continue
    }
    rewire $iterm [expr {$inverted ? $window_q_n : $window_q}]
  }
}
move_loads $ready_q 0 [list $window_gate $ready_prev_flop] $window_q $window_q_n
