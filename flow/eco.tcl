source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir timing_report.tcl]

# READ
# The typical corner is read too, for the record port check.
set eco_views [dict merge $corner_views $typical_view]
set eco_scale [dict merge $extraction_scale {typ 1.0}]
read_corner_libraries $eco_views
set routed_db $run_dir/9_detail_route.odb
read_db $routed_db
source $wire_rc_script
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set layers $routing_layer_min-$routing_layer_max
set_routing_layers -signal $layers -clock $layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own extraction where it was made from this very layout, else the flow's, scaled for
# each corner as sign-off scales it.
proc read_parasitics {} {
    global eco_spef_dir routed_db eco_views extraction_rules eco_scale final_dir design run_dir
    set usable [expr {$eco_spef_dir ne "" && [file exists $final_dir/$design.def]}]
    if {$usable} {
        set usable [expr {![catch {exec cmp -s $final_dir/$design.def [file rootname $routed_db].def}]}]
    }
    # Sign-off changes the divider where names hold a slash, which the reader here can't follow.
    dict for {corner views} $eco_views {
        set file $eco_spef_dir/[lindex $views 0].spef
        if {!$usable || ![file exists $file] || [file mtime $file] < [file mtime $routed_db]
            || [lindex [exec grep -m1 {^\*DIVIDER} $file] 1] ne "/"} {
            set usable 0
        }
    }
    if {$usable} {
        dict for {corner views} $eco_views {
            read_spef -corner $corner $eco_spef_dir/[lindex $views 0].spef
        }
        return "sign-off's extraction in $eco_spef_dir"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_rules
    set nominal $run_dir/eco_nominal.spef
    write_spef $nominal
    set input [open $nominal]
    set text [read $input]
    close $input

    # Sign-off leaves the special nets from the bond pads to the pads unextracted, and the extractor
    # gives each over a picofarad of pad metal, which a port's driving cell then has to charge.
    set start [string first "\n*D_NET" $text]
    set head [string range $text 0 $start]
    set kept {}
    set dropped 0
    foreach block [split [string map [list "\n*D_NET" "\x01*D_NET"] [string range $text [expr {$start + 1}] end]] \x01] {
        if {[string first "\n*P " $block] >= 0} {
            incr dropped
        } else {
            lappend kept $block
        }
    }
    set text $head[join $kept \n]
    puts "port nets left unextracted: $dropped"
    dict for {corner scale} $eco_scale {
        set file $run_dir/eco_$corner.spef
        set output [open $file w]
        puts -nonewline $output [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $output
        read_spef -corner $corner $file
    }
    return "extracted, capacitance scaled by $eco_scale"
}
set eco_spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
file mkdir $run_dir/reports
puts "parasitics: [read_parasitics]"

# VIOLATIONS
# The output pads' outside pins carry the 5 pF board load over their Liberty limit. They are held
# to their tables by sign-off, and no repair can change them.
proc limit_violators {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] && ![regexp {^u_pad_\w+/pad$} $pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}
proc violations {} {
    list [sta::worst_slack -max] [sta::worst_slack -min] [llength [limit_violators]]
}
lassign [violations] setup_before hold_before limits_before
puts [format "before the ECO: setup %.3f ns, hold %.3f ns, %d pins over a limit" \
    $setup_before $hold_before $limits_before]

# RECORD PORT CLOCKS
# Each group's arrival against the mean over every clk register at each corner, read in functional
# mode. Returns the groups with the worst miss of each.
proc record_clock_misses {label} {
    global record_groups eco_views
    set_case_analysis 0 [get_ports test_mode]
    set misses {}
    foreach scene [dict keys $eco_views] {
        set register_mean [register_clock_mean $scene]
        puts [format "%s: mean clk register arrival %.3f ns at %s" $label $register_mean $scene]
        foreach name $record_groups {
            dict set misses $name $scene [expr {[schedule_arrival $name $scene] - $register_mean}]
        }
    }
    unset_case_analysis [get_ports test_mode]
    set worst {}
    dict for {name by_scene} $misses {
        set line "$label: $name"
        set largest 0.0
        dict for {scene miss} $by_scene {
            append line [format " %+.3f ns %s" $miss $scene]
            set largest [expr {max($largest, abs($miss))}]
        }
        puts $line
        dict set worst $name $largest
    }
    return $worst
}
set clock_moves {}
dict for {name miss} [record_clock_misses "before the ECO"] {
    if {$miss > $record_clock_move} {
        lappend clock_moves $name
    }
}

# SRAM CLOCK GROUPS
# Under a clock trunk the tree stage's wire estimate left some groups 0.2 ns short of their lead
# once the wires were extracted (run 021). Each group's lead is read against the registers around
# its macro at the slow corner, and a group off by more than sram_clock_move is moved with the
# extracted arrivals.
proc sram_clock_targets {label} {
    global block sram_neighbourhood sram_clock_lead
    set_case_analysis 0 [get_ports test_mode]
    set reach [expr {round($sram_neighbourhood * [$block getDbUnitsPerMicron])}]
    set arrivals {}
    foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![[$inst getMaster] isBlock]} {
            set arrival [clock_arrival $pin clk ^ slow]
            if {$arrival ne ""} {
                lappend arrivals [list {*}[$inst getLocation] $arrival]
            }
        }
    }
    set targets {}
    foreach inst [$block getInsts] {
        if {![string match sram_*_schedule [$inst getName]]} {
            continue
        }
        set name [string range [$inst getName] 0 end-9]
        set macro ""
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro [[$iterm getInst] getBBox]
            }
        }
        if {$macro eq ""} {
            error "$name: its scheduling cell drives no macro"
        }
        set near {}
        foreach entry $arrivals {
            lassign $entry x y arrival
            if {$x > [$macro xMin] - $reach && $x < [$macro xMax] + $reach
                && $y > [$macro yMin] - $reach && $y < [$macro yMax] + $reach} {
                lappend near $arrival
            }
        }
        set target [expr {[mean $near] - $sram_clock_lead}]
        set miss [expr {[schedule_arrival $name slow] - $target}]
        puts [format "%s: %s lead %.3f ns, %+.3f ns from its aim" $label $name [expr {[mean $near] - [schedule_arrival $name slow]}] $miss]
        dict set targets $name [list $target $miss]
    }
    unset_case_analysis [get_ports test_mode]
    return $targets
}
set sram_moves {}
if {[llength $clock_trunk] > 0} {
    dict for {name entry} [sram_clock_targets "before the ECO"] {
        lassign $entry target miss
        if {abs($miss) > $sram_clock_move} {
            dict set sram_moves $name $target
        }
    }
}

# REPAIR
# Only when something fails or a record port group is off. Cells that stand are locked while the
# new ones are placed, and the wires of every net whose pins changed or moved are routed again.
set repaired 0
set timing_fails [expr {$setup_before < $eco_setup_margin || $hold_before < 0 || $limits_before > 0}]
if {$timing_fails || [llength $clock_moves] > 0 || [dict size $sram_moves] > 0} {
    set repaired 1
    remove_fillers
    set signatures {}
    set standing {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend standing [$inst getName]
        }
    }

    global_route -start_incremental

    # A group that is off takes its scheduling cell's input to another tree net, chosen with the
    # extracted arrivals and the group's own measured hop.
    if {[llength $clock_moves] > 0} {
        set_case_analysis 0 [get_ports test_mode]
        set port_target [register_clock_mean slow]
        foreach name $clock_moves {
            lassign [schedule_edges $name] edge transition
            set drivers [tree_drivers $edge $transition]
            if {[move_schedule_source $name $port_target [schedule_hop $name $drivers] $drivers] eq ""} {
                error "$name: no tree net has room for it"
            }
        }
        unset_case_analysis [get_ports test_mode]
    }
    if {[dict size $sram_moves] > 0} {
        # Each net takes one moved group at most, since a move predicts from the net's arrival before
        # it. With four groups moved onto one repeater's net, over 600 um of wire each, the moved
        # groups gained no lead, the group on the net that feeds the repeater lost 0.32 ns, and the
        # hold repair then filled a bank's write data with delay cells.
        set_case_analysis 0 [get_ports test_mode]
        set taken {}
        dict for {name target} $sram_moves {
            set drivers [tree_drivers ^ r]
            set old [[[$block findInst ${name}_schedule] findITerm A] getNet]
            set net [move_schedule_source $name $target [schedule_hop $name $drivers] $drivers $taken]
            if {$net eq ""} {
                error "$name: no tree net has room for it"
            }
            lappend taken $net
            remove_empty_leaves $old
        }
        unset_case_analysis [get_ports test_mode]
    }

    if {$timing_fails} {
        repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
        repair_timing -setup -setup_margin $eco_setup_margin
        repair_timing -hold -hold_margin $hold_margin
    }
    # Repair may have removed some of them.
    set locked {}
    foreach name $standing {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
        }
        if {![dict exists $signatures [$net getName]] || [dict get $signatures [$net getName]] ne [lsort $pins]} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
    puts "nets routed again: $touched"
    global_route -end_incremental

    # ROUTE AND ANTENNAS
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max \
        -output_drc $run_dir/reports/eco_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}

# CHECKS
set antenna_count [check_antennas -report_file $run_dir/reports/eco_antennas.rpt]
drt::check_drc -output_file $run_dir/reports/eco_check_drc.rpt
check_routes $run_dir/reports/eco_check_drc.rpt $antenna_count

# SAVE
# The DEF is written ahead of any extraction of this session's wires. Without a repair the routed
# stage's own files are taken over as they are.
file mkdir $final_dir
if {$repaired} {
    write_db $run_dir/10_eco.odb
    write_def $run_dir/10_eco.def
} else {
    puts "nothing to repair: the routed database is kept as it is"
    file copy -force $routed_db $run_dir/10_eco.odb
    file copy -force [file rootname $routed_db].def $run_dir/10_eco.def
}
file copy -force $run_dir/10_eco.odb $final_dir/$design.odb
file copy -force $run_dir/10_eco.def $final_dir/$design.def

# REPORTS
# A record port group still off after the ECO stops the flow, and its outputs are taken back.
if {$repaired} {
    puts "parasitics: [read_parasitics]"
    lassign [violations] setup_after hold_after limits_after
    puts [format "after the ECO: setup %.3f ns, hold %.3f ns, %d pins over a limit" \
        $setup_after $hold_after $limits_after]
    set final_misses [record_clock_misses "after the ECO"]
} else {
    set final_misses [record_clock_misses "final"]
}
if {[llength $clock_trunk] > 0} {
    sram_clock_targets [expr {$repaired ? "after the ECO" : "final"}]
}
dict for {name miss} $final_misses {
    if {$miss > $record_clock_limit} {
        file delete $run_dir/10_eco.odb $run_dir/10_eco.def $final_dir/$design.odb $final_dir/$design.def
        error [format "%s lands %.3f ns from the mean clk arrival, over %.2f ns" $name $miss $record_clock_limit]
    }
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
write_timing_report $run_dir/reports/final_timing.txt \
    "Timing of the routed $design, slow and fast corners, [file tail $sdc_file], propagated clocks, extracted wires"
