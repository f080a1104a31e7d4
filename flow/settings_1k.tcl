# The long-burst derivative keeps release 1.3's clock gates and their tree settings.
source [file join [file dirname [info script]] settings_lp.tcl]

# FLOORPLAN
set floorplan_outline long

# CLOCK TREE
# The 1,024-word macros give DOUT about 0.9 ns later with OCV. A bank's read on port B and its
# update through port A then leave a window of about 0.2 ns for one lead, so port B's clock pins
# hang on their own and lead by about 1.8 ns after extraction, while port A and the one-port
# macros keep release 1.3's lead of about 1.0 ns. The tree stage's estimate came out 0.32 ns short
# of the extracted lead in release 1.3.
set sram_clock_lead 0.7
set sram_clock_groups {{^B_(BIST_)?CLK$} 1.0}
# The SRAM clock pins of the north rows hang from early tree nets up to 2 mm away. Fed over one wire,
# five such stubs on the root net put every register 0.41 ns later (run 019).
set schedule_repeater_reach 400.0
