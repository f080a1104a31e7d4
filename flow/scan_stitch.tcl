source [file join [file dirname [info script]] settings.tcl]

# READ
foreach lib $lib_files {
    read_liberty $lib
}
read_db $run_dir/4_global_place.odb
set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK TREES
# A flop belongs to the tree whose root its clock reaches through buffers, inverters and
# clock gates. The test clock muxes and the clock pads are roots. An odd number of inverters
# marks a falling-edge flop.
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc clock_root {net} {
    set inverted 0
    while {1} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list [plain_name [$net getName]] $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set input A
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set input A
            set inverted [expr {!$inverted}]
        } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
            set input CLK
        } else {
            set input {}
        }
        set next [expr {$input eq "" ? "NULL" : [[$inst findITerm $input] getNet]}]
        if {$next eq "NULL"} {
            return [list [plain_name [$inst getName]]/[[$driver getMTerm] getName] $inverted]
        }
        set net $next
    }
}

set scan_masters [dict values $scan_flops]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lappend flops $inst
    }
}
if {[llength $flops] == 0} {
    error "no scan flops in the design"
}

set trees [dict create]
foreach flop $flops {
    set clock_net [[$flop findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "[$flop getName] has no clock"
    }
    lassign [clock_root $clock_net] root inverted
    set key [expr {$inverted ? "$root falling" : $root}]
    dict lappend trees $key $flop
    set tree_of([$flop getName]) $root
    set falling_of([$flop getName]) $inverted
}

# SYNCHRONIZER PAIRS
# A first synchronizer stage is always followed by its own second stage in the chain, so that
# its output reaches nothing but that flop and no chain ends on it.
proc unit_of {flop} {
    set name [$flop getName]
    if {[string first stage1_q $name] < 0} {
        return [list $flop]
    }
    set partner [$::block findInst [string map {stage1_q stage2_q} $name]]
    if {$partner eq "NULL"} {
        error "synchronizer flop $name has no second stage"
    }
    return [list $flop $partner]
}

# ORDER BY LOCATION
# Within a tree the flops are taken in bands of rows, west to east and back, so that each
# link of a chain is short.
set band_height [expr {round(40.0 * [$block getDbUnitsPerMicron])}]
proc serpentine {flops} {
    set keyed {}
    foreach flop $flops {
        set name [$flop getName]
        set first [$::block findInst [string map {stage2_q stage1_q} $name]]
        if {[string first stage2_q $name] >= 0 && $first ne "NULL"} {
            continue
        }
        lassign [$flop getLocation] x y
        set band [expr {$y / $::band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [unit_of $flop]]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 2}]
}

# The smaller rising-edge trees lead, so that they share one chain, then the largest. The
# falling-edge trees go near the end of the last chain, ahead of its last rising-edge flop. A
# falling-edge flop then takes its bit half a cycle after a rising-edge one launched it, and
# hands it on half a cycle before the next rising edge. The chain output still changes on a
# rising edge, half a period away from the falling edge at which the tester reads it.
# CHAIN HEADS
# Each chain starts at an fe_clk flop near its scan-in pad, so that in functional mode the path
# from the front-end pad to the first SCD pin stays inside the fe_clk domain, short and within
# its budget. Synchronizer stages never lead a chain.
set heads {}
set head_tree {}
dict for {key members} $trees {
    if {[string match "*fe_clk*" $key] && ![string match "* falling" $key]} {
        set head_tree $key
    }
}
if {$head_tree eq ""} {
    error "no fe_clk tree to lead the chains"
}
set candidates {}
foreach flop [dict get $trees $head_tree] {
    if {![regexp {stage[12]_q} [$flop getName]]} {
        lappend candidates $flop
    }
}
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set pad [$block findInst [format $scan_in_pad $k]]
    if {$pad eq "NULL"} {
        error "scan input pad [format $scan_in_pad $k] not found"
    }
    lassign [[$pad findITerm p2c] getAvgXY] found px py
    set best {}
    foreach flop $candidates {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $flop $distance]
        }
    }
    if {$best eq ""} {
        error "too few fe_clk flops to lead $scan_chain_count chains"
    }
    set head [lindex $best 0]
    lappend heads $head
    set candidates [lsearch -all -inline -not -exact $candidates $head]
}
set rest {}
foreach flop [dict get $trees $head_tree] {
    if {$flop ni $heads} {
        lappend rest $flop
    }
}
dict set trees $head_tree $rest

set falling {}
set rising {}
dict for {key members} $trees {
    if {[string match "* falling" $key]} {
        lappend falling [list $key [llength $members]]
    } else {
        lappend rising [list $key [llength $members]]
    }
}
set sequence {}
foreach entry [lsort -integer -index 1 $rising] {
    set key [lindex $entry 0]
    set sequence [concat $sequence [serpentine [dict get $trees $key]]]
    puts "scan tree $key: [lindex $entry 1] flops"
}
set falling_units {}
foreach entry [lsort -integer -index 1 $falling] {
    set key [lindex $entry 0]
    set falling_units [concat $falling_units [serpentine [dict get $trees $key]]]
    puts "scan tree $key: [lindex $entry 1] flops"
}
set sequence [concat [lrange $sequence 0 end-1] $falling_units [lrange $sequence end end]]

# CUT INTO CHAINS
# Each chain holds its head and its share of the sequence.
set total [llength $flops]
set chains {}
set chain [list [lindex $heads 0]]
set placed 1
foreach unit $sequence {
    set chain [concat $chain $unit]
    incr placed [llength $unit]
    set index [llength $chains]
    set target [expr {($index + 1) * $total / $scan_chain_count}]
    if {$placed >= $target && $index < $scan_chain_count - 1} {
        lappend chains $chain
        set chain [list [lindex $heads [expr {$index + 1}]]]
        incr placed
    }
}
lappend chains $chain
if {[llength $chains] != $scan_chain_count} {
    error "made [llength $chains] chains, not $scan_chain_count"
}

# STITCH
set open_outputs 0
proc output_net {flop} {
    set q [$flop findITerm Q]
    set net [$q getNet]
    # A flop that drives an output pad keeps its pad net to itself, and the chain goes on from the
    # buffer beside it.
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                return [[$inst findITerm X] getNet]
            }
        }
        error "[$flop getName] drives a kept net without a buffer for the chain"
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_q_$::open_outputs"]
        incr ::open_outputs
        $q connect $net
    }
    return $net
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

set latch_master [$db findMaster $lockup_latch]
set tie_master [$db findMaster sg13g2_tiehi]
set lockups 0
set report [open $scan_chain_file w]
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set chain [lindex $chains $k]

    set in_pad [$block findInst [format $scan_in_pad $k]]
    if {$in_pad eq "NULL"} {
        error "scan input pad [format $scan_in_pad $k] not found"
    }
    set in_net [[$in_pad findITerm p2c] getNet]
    set scan_in($k) $in_net

    set tap {}
    set tap_pattern [format $scan_tap_pattern $k]
    foreach inst [$block getInsts] {
        if {[regexp "^$tap_pattern" [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_1"} {
            lappend tap $inst
        }
    }
    if {[llength $tap] != 1} {
        error "scan output buffer $k: [llength $tap] matches"
    }
    set tap [lindex $tap 0]

    puts $report "chain $k [llength $chain] [$in_pad getName]/p2c [plain_name [$tap getName]]/A"
    set net $in_net
    set previous {}
    set index 0
    foreach flop $chain {
        # Where the chain passes from one tree to another on the same edge, a lockup latch,
        # open while the launching clock pin is low, holds the bit for half a cycle. A rising
        # edge followed by a falling one has that half cycle already.
        set to [$flop getName]
        set from [expr {$previous eq "" ? $to : [$previous getName]}]
        set same_edge [expr {$falling_of($from) == $falling_of($to)}]
        if {$tree_of($from) ne $tree_of($to) && $same_edge} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$lockups"]
            set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$lockups"]
            set high [odb::dbNet_create $block "scan_lockup_high_$lockups"]
            set held [odb::dbNet_create $block "scan_lockup_q_$lockups"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm Q] connect $held
            lassign [$previous getLocation] x y
            $latch setLocation $x $y
            $tie setLocation $x $y
            $latch setPlacementStatus PLACED
            $tie setPlacementStatus PLACED
            puts $report "lockup $k $index [$latch getName]"
            set net $held
            incr lockups
        }
        connect_pin $flop SCD $net
        set edge [expr {$falling_of($to) ? "fall" : "rise"}]
        puts $report "$k $index [plain_name $to] $tree_of($to) $edge"
        set net [output_net $flop]
        set previous $flop
        incr index
    }

    # The tap's tie-low input moves to the last flop; a tie cell left without loads goes.
    # The tap is kept from placement and repair, so it is released for the rewiring only.
    set old [[$tap findITerm A] getNet]
    $tap setDoNotTouch 0
    connect_pin $tap A $net
    $tap setDoNotTouch 1
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set driver [[lindex [$old getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
        }
    }
}
close $report
global_connect

# CHECK
# Walk every chain back from its output buffer and count the flops.
set seen 0
for {set k 0} {$k < $scan_chain_count} {incr k} {
    set expected [llength [lindex $chains $k]]
    set tap_pattern [format $scan_tap_pattern $k]
    foreach inst [$block getInsts] {
        if {[regexp "^$tap_pattern" [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_1"} {
            set net [[$inst findITerm A] getNet]
        }
    }
    set count 0
    while {1} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {$master in $scan_masters} {
            incr count
            set net [[$driver findITerm SCD] getNet]
        } elseif {$master eq $lockup_latch} {
            set net [[$driver findITerm D] getNet]
        } elseif {[string match sg13g2_buf_* $master] && [[[$driver findITerm A] getNet] isDoNotTouch]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    if {$count != $expected || $net ne $scan_in($k)} {
        error "chain $k: $count flops traced back to [$net getName], $expected stitched"
    }
    incr seen $count
}
set lengths [lmap chain $chains {llength $chain}]
puts "scan chains: $lengths ($seen of $total flops, $lockups lockup latches)"
if {$seen != $total} {
    error "$seen of $total flops are on a chain"
}

# SAVE
write_db $run_dir/5_scan_stitch.odb
write_def $run_dir/5_scan_stitch.def
