# CONSTRAINTS
# The 133 MHz grade: a 7.5 ns clk in the same outline, pads and pin order
set sdc_file [file join [file dirname $flow_dir] constraints flow_133.sdc]
set view_modes {
    func  {common.sdc functional_133.sdc outputs_133.sdc func_133.sdc}
    shift {common.sdc shift.sdc}
    bist  {common.sdc bist_133.sdc outputs_133.sdc}
}

# CLOCK TREE
# spi_miso is held low in test mode, so its flop needs no lead on the spi_sck tree. In run 009 that
# lead left its clock pin at 183 ps of slew, and the spi_sck registers 0.50 ns after the mean clk
# arrival in bist mode.
set spi_miso_lead {}
set test_clock_muxes {u_spi_sck_mux u_fe_clk_mux}
