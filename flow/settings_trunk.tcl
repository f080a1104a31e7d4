# CLOCK TREE
# Fed over one wire, five far SRAM clock stubs on the root net put every register 0.41 ns later
# (run 019), so scheduling cells get repeaters on their way.
set schedule_repeater_reach 400.0

# CLOCK TRUNK
# Cells at points of the floorplan that flow/clock_trunk.tcl finds by query, and the register
# regions that hang on them. The two small regions at the east end hang one cell further down and
# the north regions hang from west and east over their long wires, which brings every region's
# mean within about 0.2 ns of the others (run 021). The SRAM clock groups, test clock muxes and
# record port groups hang from the feeds or from the regions' trees, never from a cell that feeds
# regions. The fe_clk registers lie 1.0 ns behind their mux, so in bist mode its clk input must come
# at about 0.9 ns, which only a feed straight from the root, at the west end of the edge SRAMs,
# gives (run 021).
set clock_trunk {
    root       pad   pad_x                        {core_y0 + 10}                     sg13g2_buf_16
    hub        root  pad_x                        {(south_top + middle_y0) / 2}      sg13g2_buf_16
    west       hub   {(core_x0 + middle_x0) / 2}  {(south_top + middle_y0) / 2}      sg13g2_buf_16
    east       hub   {(middle_x1 + core_x1) / 2}  {(south_top + middle_y0) / 2}      sg13g2_buf_16
    east_side  east  {(middle_x1 + core_x1) / 2}  {(middle_y0 + middle_y1) / 2}      sg13g2_buf_16
    feed_south hub   pad_x                        {middle_y0 - 40}                   sg13g2_buf_16
    feed_front root  south_x0                     {(south_top + middle_y0) / 2}      sg13g2_buf_16
    feed_west  hub   {(core_x0 + middle_x0) / 2}  {(middle_y1 + north_bottom) / 2}   sg13g2_buf_16
    feed_east  hub   {(middle_x1 + core_x1) / 2}  {(middle_y1 + north_bottom) / 2}   sg13g2_buf_16
}
set clock_regions {
    south_west    {core_x0 core_y0 south_x0 middle_y0}                                          west
    south_middle  {south_x0 south_top south_x1 middle_y0}                                       east
    south_east    {south_x1 core_y0 core_x1 middle_y0}                                          east_side
    side_west     {core_x0 middle_y0 middle_x0 middle_y1}                                       west
    side_east     {middle_x1 middle_y0 core_x1 middle_y1}                                       east_side
    north_west    {core_x0 middle_y1 north_west_x1 north_bottom}                                west
    ring_west     {north_west_x1 middle_y1 {(north_west_x1 + north_x1) / 2} north_bottom_high}  west
    ring_east     {{(north_west_x1 + north_x1) / 2} middle_y1 north_x1 north_bottom_high}       east
    north_east    {north_x1 middle_y1 core_x1 core_y1}                                          east
}
# Only the way to feed_west, round the middle rows, is longer.
set clock_trunk_reach 1900.0
set test_clock_muxes {u_spi_sck_mux u_fe_clk_mux}

