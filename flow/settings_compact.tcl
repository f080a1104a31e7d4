# The compact release is the low-power release in a smaller die, so its settings start from that
# release's.
source [file join [file dirname [info script]] settings_lp.tcl]

# FLOORPLAN
set floorplan_outline compact

# The SPI target stands in the north-east bay that the north row leaves, between the ring's halo
# and the core's east edge (124 um), from the core's top edge down to the foot of the north row's
# halo (233 um). Its 107 cells take about 6,800 um2, a quarter of the bay.
set spi_bay_width 120.0
set spi_bay_height 230.0

# CLOCK TREE
# Laid out again with ECO 2, the builder's own tree came out 16 levels deep, at a mean clk arrival
# of 2.97 ns after routing, and spi_miso missed its bist budget by 0.375 ns. The trunk that release
# 1.1 and the derivative use finds the same rows of macros by query.
source [file join [file dirname [info script]] settings_trunk.tcl]
# Below the trunk's taps the builder's trees take 4x and 8x buffers only, since a 16x buffer on the
# free-running clock draws twice an 8x buffer's internal power (3.2 mW in the regions' trees). The
# pads' and test muxes' trees keep the 16x buffer, which fe_clk's registers need for their early clk
# in bist mode.
set clock_region_buffers {sg13g2_buf_4 sg13g2_buf_8}
set clock_region_root_buffer sg13g2_buf_8

# PLACEMENT
# The floorplan check's band is centred on this outline's own figure, so repair at placement keeps
# the margin of releases 1.0 to 1.2.
set place_setup_margin 0.10

