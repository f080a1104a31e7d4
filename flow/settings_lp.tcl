# CLOCK TREE
# Each clock gate of the RTL is copied beside every group of up to six of its flops, so that a copy
# drives its flops directly, as a leaf buffer does, and the tree builder balances the copies with
# the free registers.
set clock_gate_copies 1

# The gate copies put the mean clk arrival about 0.45 ns after release 1.1's, and the spi_miso flop
# keeps its tester budget in bist mode with a larger lead, still within the 0.5 ns of port skew.
set spi_miso_lead 0.33
