# The long-burst derivative keeps release 1.3's clock gates and their tree settings.
source [file join [file dirname [info script]] settings_lp.tcl]

# FLOORPLAN
set floorplan_outline long

# CLOCK TREE
# The 1,024-word macros give DOUT about 0.9 ns later with OCV. On release 1.3's wiring a bank's read
# on port B and its update through port A left a window of about 0.2 ns for one lead, so port B's
# clock pins hang on their own. Port A and the one-port macros keep release 1.3's aim. The tree has
# no net early enough near the north banks for a port B aim of 1.4 ns, and the read registers stand
# at the macros' DOUT edge, so port B aims at 1.0 ns (run 019).
set sram_clock_lead 0.7
set sram_clock_groups {{^B_(BIST_)?CLK$} 1.0}
# The SRAM clock pins of the north rows hang from early tree nets up to 2 mm away. Fed over one wire,
# five such stubs on the root net put every register 0.41 ns later (run 019).
set schedule_repeater_reach 400.0
