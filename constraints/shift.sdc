# MODE
# Test mode: both test clock muxes select clk. Every reset synchronizer is bypassed, the BIST's too,
# since scan_en bypasses it while shifting.
set_case_analysis 1 [get_ports test_mode]
# Scan flops take their scan inputs.
set_case_analysis 1 [get_ports scan_en]

# CLOCK
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 1.5 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TESTER
# Every port to 20% of the period each way. rec_clk is only an output here.
set tester_inputs [get_ports {rst_n test_mode scan_en fe_clk fe_edge fe_env[*] fe_time[*] spi_sck spi_cs_n spi_mosi}]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set tester_outputs [get_ports {rec_clk rec_valid rec_data[*] spi_miso gate_out sts_done sts_err}]
set_output_delay -clock clk -max 10.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs
