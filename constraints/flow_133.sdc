# FUNCTIONAL CONSTRAINTS
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir common.sdc]
source [file join $constraints_dir functional_133.sdc]
source [file join $constraints_dir outputs_133.sdc]

# TEST PATHS
# test_mode and scan_en are left free here, so that placement and repair also see the paths
# through the test clock muxes, reset bypasses and scan muxes. Sign-off holds each mode by case
# analysis instead.

# In test mode rst_n reaches every flop past the bypassed synchronizers. In shift mode the tester
# drives it with clk, so it is given that mode's hold budget here, and removal gets repaired. The
# release is bounded as in func and bist mode, from the pin.
set_input_delay -clock clk -max 0.0 [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 7.5 -from [get_ports rst_n]

# test_mode selects the test clocks and reset bypasses. It is static in every mode, and is
# given the tester budget here only so that no input goes untimed.
set_input_delay -clock clk -max 1.5 [get_ports test_mode]
set_input_delay -clock clk -min 0.0 [get_ports test_mode]

# The tester budget of the at-speed BIST mode, added to the functional budgets, so that scan-in
# and the test clock paths get hold repair. spi_miso is held low in test mode and has none.
set test_inputs [get_ports {scan_en fe_edge fe_env[*] fe_time[*] spi_cs_n spi_mosi}]
set_input_delay -clock clk -add_delay -max 1.5 $test_inputs
set_input_delay -clock clk -add_delay -min 0.0 $test_inputs

# rec_clk is a plain tester output in shift mode only, where the tester budget leaves it 40 ns of
# the 50 ns period. It keeps that same 40 ns against the 7.5 ns clk here (an output delay of
# 7.5 - 40 ns), since the tester budget of the 7.5 ns clk would be missed by the divider, tree
# and pad, and repair would only upsize the record port for nothing.
set_output_delay -clock clk -max -32.5 [get_ports rec_clk]
set_output_delay -clock clk -min 0.0 [get_ports rec_clk]

# With test_mode free, the SPI and front-end flops also hang on clk behind the test clock muxes.
# The functional budgets of their pins, taken against clk, describe no real transfer.
set_false_path -from [get_clocks {fe_clk spi_sck}] -through [get_pins {u_pad_fe_edge/p2c u_pad_fe_env_*/p2c u_pad_fe_time_*/p2c u_pad_spi_cs_n/p2c u_pad_spi_mosi/p2c}] -to [get_clocks clk]
# The same for spi_miso, whose flop is clocked by clk in test mode.
set_false_path -from [get_clocks clk] -through [get_pins u_pad_spi_miso/c2p] -to [get_clocks spi_sck]

# test_mode and scan_en select the scan view of rec_data and are held through a whole mode,
# so their own paths to the record port are not timed against rec_clk.
set_false_path -from [get_ports {test_mode scan_en}] -to [get_clocks rec_clk]
