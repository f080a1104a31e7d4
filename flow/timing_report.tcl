# PLACEMENT TIMING REPORT
# WNS and TNS of each path group, the worst endpoints with their units, and the worst paths.
proc unit_of_pin {name} {
    set plain [string map {\\ {}} $name]
    if {[regexp {^u_core[./]([^./]+)} $plain -> unit]} {
        return $unit
    }
    if {[string first / $plain] < 0} {
        return port
    }
    return [lindex [split $plain ./] 0]
}

proc write_timing_report {path title {worst_count 20} {path_count 5}} {
    file mkdir [file dirname $path]
    set out [open $path w]
    puts $out $title
    puts $out ""
    puts $out [format "%-14s %10s %12s %10s" group wns_ns tns_ns failing]
    set ends {}
    foreach group [lsort [sta::path_group_names]] {
        set tns 0.0
        set failing 0
        set found [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack]
        if {[llength $found] == 0} {
            puts $out [format "%-14s %10s %12s %10s" $group - - -]
            continue
        }
        set wns [expr {[[lindex $found 0] slack] * 1e9}]
        foreach end $found {
            set slack [expr {[$end slack] * 1e9}]
            set wns [expr {min($wns, $slack)}]
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr failing
            }
            lappend ends [list $slack $group [get_full_name [$end pin]]]
        }
        puts $out [format "%-14s %10.3f %12.3f %10d" $group $wns $tns $failing]
    }
    puts $out ""
    puts $out "Worst $worst_count endpoints"
    puts $out [format "%9s  %-14s %-20s %s" slack_ns group unit endpoint]
    foreach entry [lrange [lsort -real -index 0 $ends] 0 [expr {$worst_count - 1}]] {
        lassign $entry slack group pin
        puts $out [format "%9.3f  %-14s %-20s %s" $slack $group [unit_of_pin $pin] $pin]
    }

    # The core clock alone, since port and reset paths fill the list above
    puts $out ""
    puts $out "Worst $worst_count endpoints of clk"
    set core_ends [lsearch -all -inline -index 1 $ends clk]
    foreach entry [lrange [lsort -real -index 0 $core_ends] 0 [expr {$worst_count - 1}]] {
        lassign $entry slack group pin
        puts $out [format "%9.3f  %-20s %s" $slack [unit_of_pin $pin] $pin]
    }
    puts $out ""
    close $out
    report_checks -path_delay max -path_group clk -group_path_count $path_count -fields {fanout} \
        -digits 3 >> $path
    report_checks -path_delay max -group_path_count $path_count -fields {fanout} -digits 3 >> $path
}

# CLOCK ARRIVALS
# Late latency, in ns, of a clock edge (^ or v) at a pin, read from the timer's own report, or an
# empty string where that edge does not reach the pin. The pin rises (r) by default, or falls (f).
proc clock_arrival {pin clock edge scene {transition r}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    set pattern [format {\(%s %s\) r (\S+):(\S+) f (\S+):(\S+)} $clock [string map {^ \\^} $edge]]
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        return ""
    }
    set late [expr {$transition eq "r" ? $rise_late : $fall_late}]
    if {![string is double -strict $late]} {
        return ""
    }
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    return [expr {$late - [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean clk arrival over every register, each taken at the edge that clocks it, as sign-off takes it
# for its port budgets. Read with test_mode held at 0.
proc register_clock_mean {scene} {
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        set arrival [clock_arrival $pin clk ^ $scene]
        if {$arrival eq ""} {
            set arrival [clock_arrival $pin clk v $scene]
        }
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        error "no clk register has an arrival at $scene"
    }
    return [mean $arrivals]
}

# HAND SCHEDULED CLOCK PINS
# Buffers of the tree behind a clock gate, whose clock stops with the gate
proc gated_tree_cells {} {
    set gated {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm GCLK] getNet]
        }
    }
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ![dict exists $gated [$inst getName]]} {
                dict set gated [$inst getName] 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $gated
}

# Outputs of the tree's buffers outside the gated branches, with the arrival at each of one
# transition of clk
proc tree_drivers {edge transition {scene slow}} {
    global clock_buffers clock_trunk
    set found {}
    set gated [gated_tree_cells]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $clock_buffers || [string match *_schedule [$inst getName]]
            || [dict exists $gated [$inst getName]]} {
            continue
        }
        # Under a trunk, scheduled cells hang from its feeds, never from a cell that feeds regions,
        # where a stub would delay every register below it.
        if {[llength $clock_trunk] > 0 && [string match clock_trunk_* [$inst getName]]
            && ![string match clock_trunk_feed_* [$inst getName]]} {
            continue
        }
        set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
        if {$output eq "" || ![sta::is_clock $output]} {
            continue
        }
        set arrival [clock_arrival $output clk $edge $scene $transition]
        if {$arrival ne ""} {
            lappend found [list $inst [sta::sta_to_db_pin $output] $arrival]
        }
    }
    return $found
}

# Shortest distance in um from a point to the pins of a net
proc net_distance {net x y} {
    set shortest ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found px py
        if {!$found} {
            continue
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$shortest eq "" || $distance < $shortest} {
            set shortest $distance
        }
    }
    if {$shortest eq ""} {
        return ""
    }
    return [expr {$shortest / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The clock pins that a scheduling cell drives, as timer pins
proc schedule_pins {name} {
    get_pins -of_objects [get_nets ${name}_clock] -filter "direction == input"
}

# Clock edge and transition at the source net of a scheduling cell. An inverter's flops take the
# falling clk edge, which reaches its source net as a fall.
proc schedule_edges {name} {
    set inst [[ord::get_db_block] findInst ${name}_schedule]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        return {v f}
    }
    return {^ r}
}

# Mean arrival of a scheduled group at one corner
proc schedule_arrival {name scene} {
    lassign [schedule_edges $name] edge transition
    mean [lmap pin [schedule_pins $name] {clock_arrival $pin clk $edge $scene}]
}

# What a group's own cell and wires take at the slow corner (the hop), less the wire estimate for
# the distance to its source net
proc schedule_hop {name drivers} {
    global schedule_wire_delay
    set inst [[ord::get_db_block] findInst ${name}_schedule]
    set source [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    foreach entry $drivers {
        lassign $entry driver output arrival
        if {[$output getNet] eq $source} {
            set distance [net_distance $source $x $y]
            return [expr {[schedule_arrival $name slow] - $arrival - $schedule_wire_delay * 1e-3 * $distance}]
        }
    }
    error "$name: its source net [$source getName] is not driven by the tree"
}

# Moves a scheduling cell's input to the tree net whose arrival, with the measured hop and the wire
# to the cell, comes closest to the target. Nets already tried and nets without room are passed
# over, and each millimetre of new wire counts as a miss of schedule_distance_cost. Returns the
# net taken, or an empty string where no net has room.
proc move_schedule_source {name target hop drivers {passed {}}} {
    global max_fanout schedule_wire_delay schedule_distance_cost
    set inst [[ord::get_db_block] findInst ${name}_schedule]
    set input [$inst findITerm A]
    lassign [$inst getLocation] x y
    set best {}
    foreach entry $drivers {
        lassign $entry driver output arrival
        set net [$output getNet]
        if {$net in $passed || $net eq [$input getNet] || [llength [$net getITerms]] > $max_fanout} {
            continue
        }
        set distance [net_distance $net $x $y]
        if {$distance eq ""} {
            continue
        }
        set predicted [expr {$arrival + $hop + $schedule_wire_delay * 1e-3 * $distance}]
        set cost [expr {abs($predicted - $target) + $schedule_distance_cost * 1e-3 * $distance}]
        if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $net $cost $predicted $distance]
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best net cost predicted distance
    $input disconnect
    $input connect $net
    puts [format "%s: moved to %s, %.0f um away, %.3f ns expected" $name [$net getName] $distance $predicted]
    return $net
}

# Removes a leaf buffer or inverter left without loads, and the chain above it that fed only it
proc remove_empty_leaves {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set leaf [[lindex [$net getITerms] 0] getInst]
        set master [[$leaf getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return
        }
        set input [[$leaf findITerm A] getNet]
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $net
        set net $input
    }
}

# Times a scheduled group where it hangs and moves its cell's input until the group lands within
# the tolerance of its target, for at most so many trials, and keeps the best source found. Returns
# the best miss and the trials taken.
proc settle_schedule {name target tolerance trials} {
    set block [ord::get_db_block]
    lassign [schedule_edges $name] edge transition
    set tried {}
    set best {}
    for {set trial 1} {1} {incr trial} {
        estimate_parasitics -placement
        set source [[[$block findInst ${name}_schedule] findITerm A] getNet]
        set miss [expr {[schedule_arrival $name slow] - $target}]
        puts [format "%s, trial %d: from %s, %+.3f ns from the target" $name $trial [$source getName] $miss]
        lappend tried $source
        if {$best eq "" || abs($miss) < abs([lindex $best 1])} {
            set best [list $source $miss]
        }
        if {abs($miss) <= $tolerance || $trial == $trials} {
            break
        }
        set drivers [tree_drivers $edge $transition]
        if {[move_schedule_source $name $target [schedule_hop $name $drivers] $drivers $tried] eq ""} {
            break
        }
    }
    set input [[$block findInst ${name}_schedule] findITerm A]
    if {[$input getNet] ne [lindex $best 0]} {
        $input disconnect
        $input connect [lindex $best 0]
    }
    return [list [lindex $best 1] $trial]
}

# ROUTER DRC
# Violations of a drt::check_drc report as a list: those on supply nets alone, and the rest.
proc drc_counts {path} {
    set report [open $path]
    set text [read $report]
    close $report
    set supply 0
    set signal 0
    foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        set nets [regexp -all -inline {net:\S+} $sources]
        if {[llength $nets] > 0 && [llength [lsearch -all -inline -not -regexp $nets {^net:(VDD|VSS|IOVDD|IOVSS)$}]] == 0} {
            incr supply
        } else {
            incr signal
        }
    }
    if {[regexp -all {violation type:} $text] != $supply + $signal} {
        error "$path: a violation without its nets"
    }
    return [list $supply $signal]
}

# Signal nets must route clean and meet the antenna rules. Violations on the supply nets alone
# come from the grid stage and are only counted here.
proc check_routes {drc_report antenna_count} {
    lassign [drc_counts $drc_report] supply signal
    puts "router DRC: [expr {$supply + $signal}] violations, $supply on supply nets alone, $signal on signal nets"
    puts "antenna violations: $antenna_count"
    if {$signal > 0 || $antenna_count > 0} {
        error "routing not clean: $signal signal DRC and $antenna_count antenna violations"
    }
}
