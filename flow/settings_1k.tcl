# The long-burst derivative keeps release 1.3's clock gates and their tree settings.
source [file join [file dirname [info script]] settings_lp.tcl]

# FLOORPLAN
set floorplan_outline long

# CLOCK TREE
# The tree's top is drawn from the floorplan. Every SRAM clock group aims at one lead, since the
# trunk reaches channel B at about 1.3 ns at best, where the registers' mean is about 2.3 ns, and
# the read registers stand at the macros' DOUT edge (run 021).
set sram_clock_lead 0.6
set sram_clock_groups {}
source [file join [file dirname [info script]] settings_trunk.tcl]

# PLACEMENT
# The derivative's core is sized for its own cells, so repair at placement aims at 0 ns.
set place_setup_margin 0.0

# TIMING REPAIR
# The global routes' estimate read the derivative's worst path (the detector's bin arithmetic)
# about 0.15 ns better than the extracted wires, and repair there at no margin left -0.04 ns after
# the ECO stage, at 0.15 ns +0.03 ns (run 021).
set route_setup_margin 0.15
