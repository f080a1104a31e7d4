# Rupert-PFP chip, long-burst derivative of the low-power release: the limits of the specification, with its own outline
kind = "block"
kit = "ihp-sg13g2"
cells = 70000                      # twice the planned 35,000, as a ceiling

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# POWER
# Static drop scales with current, so 2% at 1.25 times peak power is 1.6% at peak.
[limits]
ir_drop_pct = 1.6

# LAYERS
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# TIMING
[timing]
max_delay_ns = 8.333               # crossings settle within one core period

# Clocks, 3% setup uncertainty and 50 ps hold uncertainty in every mode
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["fe_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["rec_clk"]
modes = ["func", "bist"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["rec_clk"]
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]
optional = true

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Front end, against fe_clk at its pad
[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

# SPI, 45% of the spi_sck period
[[timing.port]]
name = ["spi_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
against = "pin"

# Record port, against the forwarded rec_clk
[[timing.port]]
name = ["rec_*"]
modes = ["func", "bist"]
output_ns = [0.0, 7.5]
against = "pin"

# Gate and status, valid 20 ns after the clk pad edge in one cycle (8.333 - 20)
[[timing.port]]
name = ["gate_out", "sts_*"]
modes = ["func", "bist"]
output_ns = [0.0, -11.667]
against = "pin"

# Tester, 20% of the period each way
[[timing.port]]
name = ["*"]
modes = ["shift", "bist"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
against = "pin"

# Board load on every output pad
[[timing.port]]
name = ["*"]
load_ff = 5000.0

# GOALS
# Printed by the workload run of the testbench
[[goal]]
figure = "bench_gate_latency_cycles"
max = 9

[[goal]]
figure = "bench_finish_cycles"
max = 104                          # N + 40 for 64-edge pulses

[[goal]]
figure = "bench_lost_pulses"
max = 0

# Every pulse meets N + 40: from its own close when alone in the queue, and from the previous
# finish when queued, over every judged pulse of every bench run
[[goal]]
figure = "bench_min_finish_margin_cycles"
min = 0

[[goal]]
figure = "bench_min_queued_finish_margin_cycles"
min = 0

# The derivative's own outline, sized for 56% core utilization: 1.865 mm2 of macros and about 0.63 mm2
# of placed cells give a core of about 2,140 um and a die of about 2,860 um (8.2 mm2). The ceiling
# leaves room for the first synthesis; the floorplan check holds the utilization band.
[[goal]]
figure = "die_area_um2"
max = 8600000

# PEAK POWER
# Measured on the peak workload, in the same window as the earlier releases, for the drop and
# current density at 1.25 times peak power. The derivative has no power goal.
[power]
workload = "test=workload"
from_ns = 30000
to_ns = 55000
