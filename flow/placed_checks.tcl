source [file join [file dirname [info script]] settings.tcl]

# LAYOUT CHECKS
# Every instance placed legally, every macro inside the core, and the core supplies whole.
# The pad ring's IOVDD and IOVSS are joined by the pads' own abutting rails, which the grid
# checker does not see, so they are left to sign-off.
foreach lib $lib_files {
    read_liberty $lib
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_detail_place"}]
read_db $run_dir/$stage.odb
check_run -last placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}
