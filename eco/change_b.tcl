# ==============================================================================
# change_b.tcl   STATUS.EXT_SATURATED, sticky, write 1 to clear
# ==============================================================================

# saturated_d    = raw_valid & (ext0_clipped | ext1_clipped)
#                | saturated_q & ~(status_write & request_write_data[1])
# read_data_d[1] = read_data_d[1](A) | serve & status_select & saturated_q
# Bit 1 of the read data also carries F1 and ITERATIONS, and STATUS bit 1
# read 0 in revision A, so the flag is ORed into the existing data input.

set raw_valid_flop [register u_outer.raw_valid]
set read_flop      [register "u_ctrl.read_data\[1\]"]
set status_flop    [register u_ctrl.status_length_error]
set clipped0       [named_net u_outer.ext0_clipped]
set clipped1       [named_net u_outer.ext1_clipped]
set raw_valid      [pin_net $raw_valid_flop Q]
set status_write   [named_net u_ctrl.status_write]
set status_select  [named_net u_ctrl.status_select]
set serve          [named_net u_ctrl.serve]
set write_bit      [pin_net [register "u_ahb.request_write_data\[1\]"] Q]
set read_d_a       [pin_net $read_flop D]
set reset          [pin_net $status_flop RESET_B]

# Set in the outer SISO, carried to the register file by a buffer
set set_n [spare_gate b sg13g2_o21ai_1 $raw_valid_flop \
  [list A1 $clipped0 A2 $clipped1 B1 $raw_valid] Y eco_b_set_n]
set set_far_n [spare_gate b sg13g2_buf_2 $raw_valid_flop \
  [list A $set_n] X eco_b_set_far_n]

# Sticky flag
set clear_n [spare_gate b sg13g2_nand2_1 $status_flop \
  [list A $status_write B $write_bit] Y eco_b_clear_n]
set flag_d [new_net eco_b_flag_d]
set flag_q [spare_flop b $status_flop $flag_d $reset u_ctrl.status_ext_saturated]
set hold_n [spare_gate b sg13g2_nand2_1 $status_flop \
  [list A $flag_q B $clear_n] Y eco_b_hold_n]
spare_gate b sg13g2_nand2_1 $status_flop \
  [list A $set_far_n B $hold_n] Y eco_b_flag_d

# Read path of STATUS bit 1
set read_value_n [spare_gate b sg13g2_nand2_1 $read_flop \
  [list A $status_select B $flag_q] Y eco_b_read_value_n]
set read_value [spare_gate b sg13g2_inv_2 $read_flop \
  [list A $read_value_n] Y eco_b_read_value]
set read_d_n [spare_gate b sg13g2_a21oi_1 $read_flop \
  [list A1 $serve A2 $read_value B1 $read_d_a] Y eco_b_read_d_n]
set read_d [spare_gate b sg13g2_inv_2 $read_flop \
  [list A $read_d_n] Y eco_b_read_d]

# ------------------------------------------------------------------------------
# Existing pins
# ------------------------------------------------------------------------------

rewire [$read_flop findITerm D] $read_d
