# ==============================================================================
# change_a.tcl   Ready for a registered-ready stream source
# ==============================================================================

# tready_d = tready_d(A) & ~(other_busy & write_pointer[8:2] all ones
#            & (write_pointer[1] | write_pointer[0] & keep_beat))
# window_d = tready_q | ready_prev_q, with ready_prev_q the last tready_q
# accept   = s_axis_tvalid & window_q, so every load of tready_q but the port,
# the scan chain and the window's own gates moves to window_q. Only the beat
# of this cycle comes from the port, and it enters one gate ahead of the last
# two, since the next pointer arrives too late behind the input budget.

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

# keep_beat drives store_valid_q through repeaters. With an odd number of
# inverters the root carries keep_beat inverted, and the copies of its own
# polarity lie behind an odd number of them.
lassign [repeater_root [pin_net [register u_in.store_valid_q] D]] beat inverted

# The gate taps the copy of keep_beat with a load nearest the ready flop.
# The root runs from the west edge, and a branch of over a millimetre from it
# slowed the write pointer's enable by 0.47 ns.
lassign [centre $ready_flop] ready_x ready_y
set best_distance 1e12
set nearest_beat ""
foreach copy [repeater_copies $beat $inverted] {
  # A copy at the library's fanout limit of 8 takes no further load
  if {[llength [$copy getITerms]] > 8} {
    continue
  }
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [centre [$iterm getInst]] x y
    set distance [expr {abs($x - $ready_x) + abs($y - $ready_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest_beat $copy
    }
  }
}
if {$nearest_beat eq ""} {
  error "every copy of keep_beat is at the fanout limit"
}
set beat $nearest_beat

# Gates on the late ready path first, so that they take the nearest spares
set ready_new_n_net [new_net eco_a_ready_d_n]
set busy_high_n_net [new_net eco_a_busy_high_n]
set last_two_n_net  [new_net eco_a_last_two_n]
spare_gate a sg13g2_o21ai_1 $ready_flop \
  [list A1 $busy_high_n_net A2 $last_two_n_net B1 $ready_d] Y eco_a_ready_d_n
set ready_new [spare_gate a sg13g2_inv_2 $ready_flop \
  [list A $ready_new_n_net] Y eco_a_ready_d]

# Pointer at 510 or more, or at 509 with a beat kept in this cycle
set pointer_0 [relieved a [lindex $pointer 0] $ready_flop eco_a_pointer_0]
set pointer_1 [relieved a [lindex $pointer 1] $ready_flop eco_a_pointer_1]
spare_gate a sg13g2_a21oi_1 $ready_flop \
  [list A1 $pointer_0 A2 $beat B1 $pointer_1] Y eco_a_last_two_n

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

# The other pair holds a frame
set other_busy [spare_gate a sg13g2_mux2_1 $ready_flop \
  [list A0 $pair1_busy A1 $pair0_busy S $fill_pair] X eco_a_other_busy]

# Other pair busy and write_pointer[8:2] all ones
foreach bit {2 3 4 5 6 7 8} {
  lset pointer $bit [relieved a [lindex $pointer $bit] $ready_flop eco_a_pointer_$bit]
}
set high_pair [spare_gate a sg13g2_nand2_1 $ready_flop \
  [list A [lindex $pointer 8] B [lindex $pointer 7]] Y eco_a_pointer_87_n]
set middle_pair [spare_gate a sg13g2_nand2_1 $ready_flop \
  [list A [lindex $pointer 6] B [lindex $pointer 5]] Y eco_a_pointer_65_n]
set low_pair [spare_gate a sg13g2_nand2_1 $ready_flop \
  [list A [lindex $pointer 4] B [lindex $pointer 3]] Y eco_a_pointer_43_n]
set busy_bit [spare_gate a sg13g2_nand2_1 $ready_flop \
  [list A [lindex $pointer 2] B $other_busy] Y eco_a_busy_pointer_2_n]
set high_half [spare_gate a sg13g2_nor2_1 $ready_flop \
  [list A $high_pair B $middle_pair] Y eco_a_pointer_high]
set low_half [spare_gate a sg13g2_nor2_1 $ready_flop \
  [list A $low_pair B $busy_bit] Y eco_a_busy_low]
spare_gate a sg13g2_nand2_1 $ready_flop \
  [list A $high_half B $low_half] Y eco_a_busy_high_n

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
