# CONSTRAINTS
# The gate latency bound of the sample FIFO's pointer, as in release 1.1
set sdc_file [file join [file dirname $flow_dir] constraints flow_latency.sdc]

# CLOCK TREE
# Each clock gate of the RTL is copied beside every group of up to four of its flops, so that a copy
# drives its flops directly, as a leaf buffer does, and the tree builder balances the copies with
# the free registers. With groups of six the copies were slower than the leaf buffers and the builder
# put the mean clk arrival at 2.81 ns, where spi_miso missed its tester budget in bist mode by
# 0.10 ns; with groups of four it is 2.49 ns.
set clock_gate_copies 1
set clock_gate_group 4

# The gate copies put the mean clk arrival about 0.25 ns after release 1.1's, and the spi_miso flop
# keeps its tester budget in bist mode with a larger lead, still within the 0.5 ns of port skew.
set spi_miso_lead 0.33

# PLACEMENT
# Eight neighbouring constant pins of a macro share one tie cell, and repair at placement stops
# short of 0 ns, so that the placed cells with the planned growth of the tree and repair stay
# inside the floorplan check's 56 +- 1%. The tree stage and routing repair the rest.
set tie_pins_per_cell 8
set place_setup_margin -0.10
