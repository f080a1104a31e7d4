source [file join [file dirname [info script]] views_setup.tcl]

# READ
# The slow corner's libraries, so that the constraint files can name cells and pins
foreach lib [corner_libs slow_1p08V_125C] {
    read_liberty $lib
}
read_db $view_db
file mkdir $views_dir

# LEF ABSTRACT
# Every layer that the chip uses is blocked over the die. The pins on the TopMetal2 bond pads
# lie inside that layer's blockage, since the die is bonded rather than routed to.
write_abstract_lef -bloat_occupied_layers [view_path lef]

# NETLIST
# Supply pins and the cells that are only drawn are left out, as in the netlists of the flow's
# stages.
write_verilog -remove_cells [drawn_only_masters] [view_path netlist]

# CONSTRAINTS OF EACH MODE
# Written as the timer holds them after the clock tree, with every real clock propagated
foreach mode [dict keys $view_modes] {
    set_mode $mode
    foreach sdc [mode_files $mode] {
        read_sdc $sdc
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    write_sdc -mode $mode [view_path sdc $mode]
    puts "VIEWS: mode $mode, [llength [all_clocks]] clocks, [view_path sdc $mode]"
}
