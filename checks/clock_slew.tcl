proc fail {message} {
    puts "CLOCK SLEW FAIL: $message"
    exit 1
}

foreach name {CLOCK_SLEW_DEF CLOCK_SLEW_SDC CLOCK_SLEW_MODE CLOCK_SLEW_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set def_file $::env(CLOCK_SLEW_DEF)
set sdc_files $::env(CLOCK_SLEW_SDC)
set mode $::env(CLOCK_SLEW_MODE)
set corner $::env(CLOCK_SLEW_CORNER)
set spef_file [expr {[info exists ::env(CLOCK_SLEW_SPEF)] ? $::env(CLOCK_SLEW_SPEF) : ""}]
foreach file [concat $def_file $sdc_files $spef_file] {
    if {![file isfile $file]} {
        fail "$file not found"
    }
}

# KIT VIEWS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The pads and SRAMs name their corners a little differently from the cells.
switch $corner {
    slow_1p08V_125C {set pads slow_1p08V_3p0V_125C; set memories slow_1p08V_125C}
    typ_1p20V_25C   {set pads typ_1p2V_3p3V_25C;    set memories typ_1p20V_25C}
    fast_1p32V_m40C {set pads fast_1p32V_3p6V_m40C; set memories fast_1p32V_m55C}
    default {fail "unknown corner $corner"}
}
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
if {[info exists ::env(SRAM_MASTERS)]} {
    set macros $::env(SRAM_MASTERS)
}

# A layout made with another copy of the technology LEF names its own list, technology first.
set lef_files [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_io/lef/sg13g2_io.lef]
foreach macro $macros {
    lappend lef_files $kit/sg13g2_sram/lef/$macro.lef
}
if {[info exists ::env(CLOCK_SLEW_LEF)] && $::env(CLOCK_SLEW_LEF) ne ""} {
    set lef_files $::env(CLOCK_SLEW_LEF)
}
foreach lef $lef_files {
    read_lef $lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$memories.lib
}

# LAYOUT
read_def $def_file
if {$spef_file ne ""} {
    read_spef $spef_file
    set wires "extracted ($spef_file)"
} else {
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock -layer Metal4
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# CONSTRAINTS
# Every set_max_transition -clock_path of the mode is recorded on its way to the timer.
set clock_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    set values {}
    foreach arg $args {
        if {[string index $arg 0] ne "-"} {
            lappend values $arg
        }
    }
    if {[lsearch -exact $args -clock_path] >= 0} {
        lassign $values limit objects
        foreach object $objects {
            set name [get_name $object]
            if {![dict exists $::clock_limits $name] || $limit < [dict get $::clock_limits $name]} {
                dict set ::clock_limits $name $limit
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
foreach sdc $sdc_files {
    read_sdc $sdc
}
if {[dict size $clock_limits] == 0} {
    puts "CLOCK SLEW N/A: no set_max_transition -clock_path in $sdc_files, clock-pin slew is not limited"
    exit 0
}
set_propagated_clock [all_clocks]

# CLOCK NETWORK
report_tns
set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
    lappend pins [sta::get_port_pin $port]
}
set checked 0
set violations {}
set worst_ratio 0.0
set worst_text ""
foreach pin $pins {
    if {![sta::is_clock $pin]} {
        continue
    }
    set limit ""
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {[dict exists $clock_limits $name]} {
            set value [dict get $clock_limits $name]
            if {$limit eq "" || $value < $limit} {
                set limit $value
            }
        }
    }
    if {$limit eq ""} {
        continue
    }
    set slew [get_property $pin slew_max]
    incr checked
    set ratio [expr {$slew / $limit}]
    set text [format "%s slew %.3f ns, limit %.3f ns" [get_full_name $pin] $slew $limit]
    if {$ratio > $worst_ratio} {
        set worst_ratio $ratio
        set worst_text $text
    }
    if {$slew > $limit} {
        lappend violations $text
    }
}

puts "mode $mode, corner $corner, wires $wires"
puts "clock-path limits: $clock_limits"
if {$checked == 0} {
    fail "$mode $corner: no clock pin found under a limited clock"
}
puts [format "%d clock pins checked, worst %s (%.0f%% of the limit)" $checked $worst_text [expr {100.0 * $worst_ratio}]]
foreach text [lrange $violations 0 19] {
    puts "  over: $text"
}
if {[llength $violations] > 0} {
    fail "$mode $corner: [llength $violations] clock pins over the clock-path slew limit"
}
puts "CLOCK SLEW PASS: $mode $corner"
