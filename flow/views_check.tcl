source [file join [file dirname [info script]] views_setup.tcl]

# Run by the open timer (sta). Every view is read back onto the hand-off netlist. The script
# stops with an error once all checks have run, if any of them failed.
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL: $message"
}

proc pass {message} {
    puts "PASS: $message"
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Runs a command and returns what it printed, warnings included
proc captured {command} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    if {$status} {
        append text "\nError: $message"
    }
    return $text
}

# VIEW FILES
foreach kind {gds netlist lef} {
    if {![file exists [view_path $kind]]} {
        error "missing [view_path $kind]"
    }
}
foreach corner [dict keys $view_corners] {
    foreach kind {lib spef} {
        if {![file exists [view_path $kind $corner]]} {
            error "missing [view_path $kind $corner]"
        }
    }
}
foreach mode [dict keys $view_modes] {
    if {![file exists [view_path sdc $mode]]} {
        error "missing [view_path sdc $mode]"
    }
}

# NETLIST
# Links against the kit's Liberty with no cell left as a black box
foreach lib [corner_libs slow_1p08V_125C] {
    read_liberty $lib
}
set link_log [captured [list read_verilog [view_path netlist]]]
append link_log [captured [list link_design $design]]
if {[regexp -nocase {warning|error} $link_log]} {
    fail "netlist: linking printed messages\n$link_log"
}
set instance_count 0
set unlinked {}
foreach instance [get_cells *] {
    incr instance_count
    if {[$instance liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $instance]
    }
}
if {[llength $unlinked] > 0} {
    fail "netlist: [llength $unlinked] instances have no Liberty cell, such as [lrange $unlinked 0 4]"
} elseif {$instance_count == 0} {
    fail "netlist: no instances"
} else {
    pass "netlist: $instance_count instances, all linked to the kit's Liberty"
}
set chip_ports {}
foreach port [get_ports *] {
    dict set chip_ports [get_full_name $port] [get_property $port direction]
}
puts "netlist ports: [dict size $chip_ports]"

# TIMING MODELS
# Each model has the netlist's ports, its own corner's operating point, and a clock-to-output
# time of gate_out that falls from slow to fast.
set expected_points {
    slow_1p08V_125C {1.08 125}
    typ_1p20V_25C   {1.20 25}
    fast_1p32V_m40C {1.32 -40}
}
set clock_to_output {}
foreach corner [dict keys $view_corners] {
    set path [view_path lib $corner]
    set log [captured [list read_liberty $path]]
    if {[regexp -nocase {warning|error} $log]} {
        fail "$corner model: reading printed messages\n$log"
    }
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {$cell eq ""} {
        fail "$corner model: no cell $design in library ${design}_$corner"
        continue
    }
    set model_ports {}
    foreach pin [get_lib_pins ${design}_$corner/$design/*] {
        if {![$pin is_bus] && ![$pin is_pwr_gnd]} {
            dict set model_ports [get_name $pin] [get_property $pin direction]
        }
    }
    set missing {}
    set extra {}
    set turned {}
    dict for {name direction} $chip_ports {
        if {![dict exists $model_ports $name]} {
            lappend missing $name
        } elseif {[dict get $model_ports $name] ne $direction} {
            lappend turned $name
        }
    }
    foreach name [dict keys $model_ports] {
        if {![dict exists $chip_ports $name]} {
            lappend extra $name
        }
    }
    if {[llength $missing] || [llength $extra] || [llength $turned]} {
        fail "$corner model: ports missing {$missing}, extra {$extra}, other direction {$turned}"
    } else {
        pass "$corner model: [dict size $model_ports] ports, as the netlist"
    }

    set text [read_text $path]
    lassign [dict get $expected_points $corner] volts degrees
    if {![regexp {nom_voltage\s*:\s*([-\d.]+)} $text -> nominal_volts]
        || ![regexp {nom_temperature\s*:\s*([-\d.]+)} $text -> nominal_degrees]} {
        fail "$corner model: no nom_voltage or nom_temperature"
    } elseif {abs($nominal_volts - $volts) > 1e-3 || abs($nominal_degrees - $degrees) > 1e-3} {
        fail "$corner model: made at $nominal_volts V and $nominal_degrees C, not $volts V and $degrees C"
    } else {
        pass "$corner model: made at $nominal_volts V and $nominal_degrees C"
    }

    # The first late rise time of gate_out after clk, in the group without sdf_cond
    set found 0
    set start [string first {pin("gate_out")} $text]
    if {$start >= 0} {
        set pattern {timing\(\)\s*\{\s*related_pin\s*:\s*"clk"\s*;\s*timing_type\s*:\s*rising_edge\s*;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-\d.eE+]+)}
        set found [regexp -start $start $pattern $text -> delay]
    }
    if {!$found} {
        fail "$corner model: no clock-to-output arc from clk to gate_out"
    } else {
        dict set clock_to_output $corner $delay
        puts "$corner model: clk to gate_out $delay ns"
    }
}
if {[dict size $clock_to_output] == 3} {
    lassign [dict values $clock_to_output] slow typical fast
    if {$slow > $typical && $typical > $fast} {
        pass "models: clk to gate_out falls from slow ($slow) to typical ($typical) to fast ($fast)"
    } else {
        fail "models: clk to gate_out does not fall from slow to fast: $clock_to_output"
    }
}

# PARASITICS
# Every driven net is annotated, except the nets from a port to its pad cell, which meet under
# the bond pad and have no routed wire. The corners differ by their capacitance factor alone.
proc pad_port_net {net} {
    set pins [get_pins -quiet -of_objects $net]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] != 1 || [llength $pins] != 1} {
        return 0
    }
    set pin [lindex $pins 0]
    return [expr {[get_name $pin] eq "pad" && [string match {sg13g2_IOPad*} [get_property [$pin instance] ref_name]]}]
}

set first_total {}
foreach corner [dict keys $view_corners] {
    set path [view_path spef $corner]
    set log [captured [list read_spef -name $corner $path]]
    if {[regexp -nocase {warning|error} $log]} {
        fail "$corner parasitics: reading printed messages\n[string range $log 0 2000]"
    }
    set report [captured [list report_parasitic_annotation -name $corner -report_unannotated]]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        fail "$corner parasitics: unreadable annotation report\n$report"
        continue
    }
    set bad {}
    set pad_nets 0
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        # A port's net carries the port's name
        set driver [get_pins -quiet $name]
        set net [expr {$driver ne "" ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
        if {$net ne "" && [pad_port_net $net]} {
            incr pad_nets
        } else {
            lappend bad $name
        }
    }
    if {[llength $bad] > 0} {
        fail "$corner parasitics: [llength $bad] drivers without parasitics ($partial in part), such as [lrange $bad 0 9]"
    } else {
        set note [expr {$pad_nets > 0 ? ", but for $pad_nets nets from a port to its pad cell with no wire" : ""}]
        pass "$corner parasitics: every driven net annotated$note"
    }

    set channel [open $path]
    set total ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net total]} {
            break
        }
    }
    close $channel
    if {$total eq "" || $total <= 0} {
        fail "$corner parasitics: no net with capacitance at the top of the file"
    } else {
        dict set first_total $corner [list $net $total]
    }
}
if {[dict size $first_total] == 3} {
    lassign [dict get $first_total typ_1p20V_25C] typical_net typical_total
    set scaled 1
    dict for {corner entry} $first_total {
        lassign $entry net total
        set expected [expr {$typical_total * [dict get $view_corners $corner rc_scale]}]
        if {$net ne $typical_net || abs($total - $expected) > 1e-5 * $expected + 1e-9} {
            fail "$corner parasitics: first net $net holds $total pF, $expected expected from the typical corner"
            set scaled 0
        }
    }
    if {$scaled} {
        pass "parasitics: the first net scales as [dict values $first_total]"
    }
}

# CONSTRAINTS
# Each mode's file reads back onto the netlist without a message, with its clocks propagated
set expected_clocks {func {clk fe_clk spi_sck rec_clk} shift {clk} bist {clk rec_clk}}
foreach mode [dict keys $view_modes] {
    set log [captured [list read_sdc -mode $mode [view_path sdc $mode]]]
    if {[regexp -nocase {warning|error} $log]} {
        fail "$mode constraints: reading printed messages\n$log"
        continue
    }
    set_mode $mode
    set clocks {}
    set ideal {}
    foreach clock [all_clocks] {
        lappend clocks [get_name $clock]
        if {![$clock is_propagated]} {
            lappend ideal [get_name $clock]
        }
    }
    if {[lsort $clocks] ne [lsort [dict get $expected_clocks $mode]]} {
        fail "$mode constraints: clocks {$clocks}, expected {[dict get $expected_clocks $mode]}"
    } elseif {[llength $ideal] > 0} {
        fail "$mode constraints: ideal clocks {$ideal}"
    } else {
        pass "$mode constraints: clocks {$clocks}, all propagated"
    }
}

if {$failures > 0} {
    error "$failures view checks failed"
}
puts "VIEWS CHECKED"
