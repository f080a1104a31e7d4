source [file join [file dirname [info script]] views_setup.tcl]

# One session for each corner (VIEW_CORNER). With several corners loaded, the timing model of
# the fast corner takes the slow clock-to-output times.
if {![info exists ::env(VIEW_CORNER)]} {
    error "VIEW_CORNER is not set"
}
set corner $::env(VIEW_CORNER)
set corner_lib_files [corner_libs $corner]
set rc_scale [dict get $view_corners $corner rc_scale]

# Estimates stand in for extraction only when asked for (VIEW_PARASITICS=placement or
# global_route), for trying the views on a database that is not yet routed.
set parasitics_source [expr {[info exists ::env(VIEW_PARASITICS)] ? $::env(VIEW_PARASITICS) : "extract"}]

# Writes the corner's SPEF from the nominal one. Every capacitance is scaled. The pins of cells
# that the netlist view leaves out (the bond pads) become inner nodes of their nets, so that
# their metal still counts. Lines are edited as text, since names hold escapes that Tcl lists
# would change.
proc write_corner_spef {source target scale dropped_masters} {
    set in [open $source]
    set out [open $target w]
    set counts {caps 0 folded 0}
    set block {}
    while {[gets $in line] >= 0} {
        if {$block eq "" && ![regexp {^\*D_NET\s} $line]} {
            puts $out $line
            continue
        }
        lappend block $line
        if {[regexp {^\*END\M} $line]} {
            puts $out [join [rewrite_spef_net $block $scale $dropped_masters counts] \n]
            set block {}
        }
    }
    close $in
    close $out
    if {$block ne ""} {
        error "$source ends inside a net"
    }
    return $counts
}

proc rewrite_spef_net {block scale dropped_masters counts_name} {
    upvar $counts_name counts
    if {![regexp {^\*D_NET\s+(\S+)\s+(\S+)\s*$} [lindex $block 0] -> net total]} {
        error "unparsed net header: [lindex $block 0]"
    }

    # Nodes of dropped cells, renamed after the net's highest inner node
    set renamed {}
    set highest 0
    set kept {}
    foreach line $block {
        foreach token [regexp -all -inline {\S+} $line] {
            if {[string first $net: $token] == 0 && [string is digit -strict [string range $token [string length $net:] end]]} {
                set highest [expr {max($highest, [string range $token [string length $net:] end])}]
            }
        }
    }
    foreach line $block {
        set tokens [regexp -all -inline {\S+} $line]
        if {[lindex $tokens 0] eq "*I" && [lindex $tokens end] in $dropped_masters} {
            dict set renamed [lindex $tokens 1] $net:[incr highest]
            dict incr counts folded
        } else {
            lappend kept $line
        }
    }

    set result [list "*D_NET $net [format %.6g [expr {$total * $scale}]]"]
    set section conn
    foreach line [lrange $kept 1 end] {
        if {[regexp {^\*(CONN|CAP|RES|END)\M} $line -> keyword]} {
            set section [string tolower $keyword]
        } elseif {[string trim $line] ne "" && $section in {cap res}} {
            set tokens [regexp -all -inline {\S+} $line]
            if {[llength $tokens] < 3 || [llength $tokens] > 4 || ![string is double -strict [lindex $tokens end]]} {
                error "unparsed line in net $net: $line"
            }
            set nodes {}
            foreach node [lrange $tokens 1 end-1] {
                lappend nodes [expr {[dict exists $renamed $node] ? [dict get $renamed $node] : $node}]
            }
            set value [lindex $tokens end]
            if {$section eq "cap"} {
                set value [format %.6g [expr {$value * $scale}]]
                dict incr counts caps
            }
            set line [join [concat [lindex $tokens 0] $nodes $value] " "]
        }
        lappend result $line
    }
    return $result
}

# READ
foreach lib $corner_lib_files {
    read_liberty $lib
}
read_db $view_db
file mkdir $views_dir

# PARASITICS
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
set spef_file [view_path spef $corner]
set nominal_spef $spef_file.nominal
if {$parasitics_source eq "extract"} {
    if {$routed == 0} {
        error "$view_db has no routed signal net. VIEW_PARASITICS=placement or global_route tries the views on estimates."
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rc_rules
    write_spef $nominal_spef
} elseif {$parasitics_source in {placement global_route}} {
    puts "VIEWS: parasitics of $corner are $parasitics_source estimates, not extraction"
    set_extraction_rules_file $rc_rules
    estimate_parasitics [expr {$parasitics_source eq "placement" ? "-placement" : "-global_routing"}] \
        -spef_file $nominal_spef
} else {
    error "VIEW_PARASITICS must be extract, placement or global_route, not '$parasitics_source'"
}
set drawn_only [drawn_only_masters]
set counts [write_corner_spef $nominal_spef $spef_file $rc_scale $drawn_only]
file delete $nominal_spef
puts "VIEWS: $spef_file, [dict get $counts caps] capacitances times $rc_scale,\
    [dict get $counts folded] bond pad pins folded into their nets"

# The timer then sees the netlist view: the drawn-only cells go, and the written SPEF is read back.
set removed 0
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] in $drawn_only} {
        odb::dbInst_destroy $instance
        incr removed
    }
}
puts "VIEWS: $removed drawn-only cells removed from the timing session"
read_spef $spef_file
report_parasitic_annotation

# CONSTRAINTS
# The functional mode, as the chip is used. Clocks are propagated as they are after the tree.
set dropped 0
foreach sdc [mode_files func] {
    incr dropped [source_without_driving_cell $sdc]
}
puts "VIEWS: $dropped set_driving_cell commands left out of the model's constraints"
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# TIMING MODEL
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design [view_path lib $corner]
