# MODE
# Test mode: both test clock muxes select clk and every reset synchronizer but the BIST's is bypassed.
set_case_analysis 1 [get_ports test_mode]
# Memory BIST runs at speed with scan shift off.
set_case_analysis 0 [get_ports scan_en]

# CLOCK
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TESTER
# Tester budget of 20% of the period, each way. Record, gate and status outputs keep their
# board budgets. spi_miso is held low in test mode, so its budget has no path behind it.
set tester_inputs [get_ports {test_mode scan_en fe_clk fe_edge fe_env[*] fe_time[*] spi_sck spi_cs_n spi_mosi}]
set_input_delay -clock clk -max 1.5 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max 1.5 [get_ports spi_miso]
set_output_delay -clock clk -min 0.0 [get_ports spi_miso]

# RESET
# rst_n stays asynchronous. The memory BIST, the only logic that acts after the release, starts
# from its own two-flop synchronizer, which test mode never bypasses.
set_max_delay -ignore_clock_latency 7.5 -from [get_ports rst_n]
# No hold relation exists to the asynchronous reset pin.
set_false_path -hold -from [get_ports rst_n]
