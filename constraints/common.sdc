# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Every output pad drives 5 pF on the board, more than the pads' Liberty limit, so the
# pads' outside pins are listed with a reason in the sign-off configuration.
set_load 5.0 [all_outputs]
