# RECORD CLOCK
# rec_clk is the clk/2 divider flop driven straight to its pad.
create_generated_clock -name rec_clk -source [get_ports clk] -divide_by 2 [get_ports rec_clk]
set_clock_uncertainty -setup 0.45 [get_clocks rec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rec_clk]

# RECORD PORT
set record_outputs [get_ports {rec_valid rec_data[*]}]
set_output_delay -clock rec_clk -max 7.5 $record_outputs
set_output_delay -clock rec_clk -min 0.0 $record_outputs

# rec_data and rec_valid are launched on the falling clk edge a quarter rec_clk period after
# each rising rec_clk edge and are sampled on the next rising rec_clk edge, 11.25 ns later.
# The falling edge in between launches no change, as the OUTPUT PHASE check of tb/pfp_tb.sv
# asserts, so setup is checked across two clk cycles.
set_multicycle_path -setup 2 -start -fall_from [get_clocks clk] -to $record_outputs
# Hold stays against the rising rec_clk edge before the launch.
set_multicycle_path -hold 1 -start -fall_from [get_clocks clk] -to $record_outputs

# SCAN OUTPUTS
# The rec_data pads show the scan chain outputs only in shift mode, where the tester strobes them
# against clk. The output mux keeps a consensus term of record data and scan output, which test_mode
# does not block, so in func and bist mode the timer sees the chain's last flop reach the pad. Such
# a path, launched on the rising clk edge, would be edge aligned with rec_clk.
set_false_path -through [get_pins {u_core.u_scan_tap*.u_buf/X}] -to [get_clocks rec_clk]

# GATE AND STATUS
# Valid 20 ns after the clk pad edge, which is one cycle with a negative output delay.
set gate_status_outputs [get_ports {gate_out sts_done sts_err}]
set_output_delay -clock clk -max -12.5 $gate_status_outputs
set_output_delay -clock clk -min 0.0 $gate_status_outputs
