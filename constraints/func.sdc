# MODE
# Functional mode: test clock muxes select fe_clk and spi_sck, reset synchronizers active.
set_case_analysis 0 [get_ports test_mode]
# Scan shift disabled, so clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# RESET
# rst_n is asynchronous. Every domain releases it through its own synchronizer, except the
# SPI domain, whose spi_sck is idle for many periods around the release.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports rst_n]
# No hold relation exists to the asynchronous reset pin.
set_false_path -hold -from [get_ports rst_n]

