# CLOCKS
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name fe_clk -period 10.0 [get_ports fe_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fe_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fe_clk]

create_clock -name spi_sck -period 40.0 [get_ports spi_sck]
set_clock_uncertainty -setup 1.2 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

# FRONT END
set fe_inputs [get_ports {fe_edge fe_env[*] fe_time[*]}]
set_input_delay -clock fe_clk -max 4.5 $fe_inputs
set_input_delay -clock fe_clk -min 1.0 $fe_inputs

# SPI
# spi_miso is launched on the rising edge and the master samples on the next rising edge.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -max 18.0 $spi_inputs
set_input_delay -clock spi_sck -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max 18.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# CLOCK DOMAIN CROSSINGS
# Each crossing only has to settle within one clk period, whatever the clock latencies.
# Hold between unrelated clocks means nothing, so it is dropped for the same pairs.

# Sample FIFO: a word is read only after its Gray write pointer has passed the two-flop
# synchronizer in the clk domain.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks fe_clk] -to [get_clocks clk]
# fe_clk and clk are unrelated
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk]

# Soft reset into the front end: the datapath reset is asserted asynchronously and released
# by the reset synchronizer on fe_clk.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk] -to [get_clocks fe_clk]
# clk and fe_clk are unrelated
set_false_path -hold -from [get_clocks clk] -to [get_clocks fe_clk]

# SPI commands: address, write data and direction are held from the request toggle until
# the clk domain has synchronized it and answered with its acknowledge toggle.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks spi_sck] -to [get_clocks clk]
# spi_sck and clk are unrelated
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]

# SPI read data: held by the register file from its acknowledge toggle on, and read in the
# spi_sck domain only after that toggle has passed the two-flop synchronizer.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk] -to [get_clocks spi_sck]
# clk and spi_sck are unrelated
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]
