# MODE
# Functional mode: test clock muxes select fe_clk and spi_sck, reset synchronizers active.
set_case_analysis 0 [get_ports test_mode]
# Scan shift disabled, so clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# RESET
# rst_n is asynchronous. Every domain releases it through its own synchronizer except the SPI
# domain. A release inside a frame can upset only the flops that leave their reset value on the
# next spi_sck edge, and the frame-void flop, reset by spi_cs_n alone, drops the rest of that
# frame. The bench releases rst_n inside started frames in +test=resets (RST_N RELEASED
# INSIDE A FRAME).
set_max_delay -ignore_clock_latency 7.5 -from [get_ports rst_n]
# No hold relation exists to the asynchronous reset pin.
set_false_path -hold -from [get_ports rst_n]

