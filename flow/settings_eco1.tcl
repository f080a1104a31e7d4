# CONSTRAINTS
# Release 1.1 is laid out anew with release 1.0's settings and the gate latency bound.
set sdc_file [file join [file dirname $flow_dir] constraints flow_latency.sdc]

# CLOCK TREE
# Laid out anew, release 1.1's tree from the builder alone came out three levels deeper than release
# 1.0's, at a mean clk arrival of 2.62 ns against 2.24 ns, and spi_miso then has no room in bist mode
# between its pad path and its port skew. The derivative's trunk, which finds the same rows of
# macros by query, brings the mean to 2.41 ns at the tree stage.
source [file join [file dirname [info script]] settings_trunk.tcl]
