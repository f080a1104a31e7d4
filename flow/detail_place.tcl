source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir timing_report.tcl]

# READ
foreach lib $lib_files {
    read_liberty $lib
}
read_db $run_dir/5_scan_stitch.odb
read_sdc $sdc_file
set layers $routing_layer_min-$routing_layer_max
set_routing_layers -signal $layers -clock $layers

# ELECTRICAL REPAIR
# The limit is set on the design as well as in Liberty, so that the scan enable and reset
# nets, driven from pads, are split into buffer trees like every other net.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# SHARED TIE CELLS
# repair_design gives every constant SRAM pin a tie cell of its own, over a thousand of them. Where
# the settings allow, up to tie_pins_per_cell pins of one macro, next to each other along its pin
# edge, share one tie cell, which stands at their middle. Later repairs would give each pin its
# own cell again, so the shared nets are kept as they are.
if {$tie_pins_per_cell > 1} {
    set block [ord::get_db_block]
    set removed 0
    set kept 0
    set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
    foreach macro $macros {
        set ties [dict create]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} {
                continue
            }
            foreach other [$net getITerms] {
                set driver [$other getInst]
                if {$driver ne $macro && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
                    lassign [$iterm getAvgXY] found x y
                    dict lappend ties [[$driver getMaster] getName] [list $x $y $iterm $driver]
                }
            }
        }
        dict for {master pins} $ties {
            set pins [lsort -real -index 0 $pins]
            for {set first 0} {$first < [llength $pins]} {incr first $tie_pins_per_cell} {
                set group [lrange $pins $first [expr {$first + $tie_pins_per_cell - 1}]]
                set keeper [lindex $group 0 3]
                set net [[lindex $group 0 2] getNet]
                foreach pin [lrange $group 1 end] {
                    lassign $pin x y iterm driver
                    set old_net [$iterm getNet]
                    $iterm disconnect
                    $iterm connect $net
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $old_net
                    incr removed
                }
                set mean_x [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 0}]] / [llength $group])}]
                set mean_y [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group])}]
                $keeper setLocation $mean_x $mean_y
                $net setDoNotTouch 1
                incr kept
            }
        }
    }
    puts "shared ties: $kept tie cells hold the constant SRAM pins, $removed removed"
}

# TIMING REPAIR
# After the stitch, which gave every flop a new scan input net.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
# Clocks are ideal. The placement estimate of the wires is used, with the derates of the SDC.
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_timing_report $run_dir/reports/place_timing.txt \
    "Placed timing of $design, slow corner, [file tail $sdc_file], ideal clocks, placement wire estimate"

# SAVE
write_db $run_dir/6_detail_place.odb
write_def $run_dir/6_detail_place.def
