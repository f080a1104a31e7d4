source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir timing_report.tcl]

# READ
read_corner_libraries
read_db $run_dir/6_detail_place.odb
source $wire_rc_script
read_sdc $sdc_file
set layers $routing_layer_min-$routing_layer_max
set_routing_layers -signal $layers -clock $layers
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[llength $clock_trunk] > 0} {
    source [file join $flow_dir clock_trunk.tcl]
}

# SRAM CLOCK PINS
# The SRAMs are taken off the clock while the tree is built, and are hung back on it further up
# once the registers' arrivals are known. A macro's pins form one group, unless sram_clock_groups
# gives some of them a lead of their own, which then hang separately.
set sram_clocks {}
set sram_leads {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] ne "NULL" && [regexp $sram_clock_pins $pin]} {
            set group [$inst getName]
            set lead $sram_clock_lead
            foreach {pattern group_lead} $sram_clock_groups {
                if {[regexp $pattern $pin]} {
                    set group "[$inst getName] $pattern"
                    set lead $group_lead
                    break
                }
            }
            dict lappend sram_clocks $group $pin
            dict set sram_leads $group $lead
            $iterm disconnect
        }
    }
}
puts "SRAM clock pins taken off the tree: [llength [concat {*}[dict values $sram_clocks]]]"

# CLOCK GATE COPIES
# With a buffer stage behind each gate, the tree builder delayed the whole tree to match the gated
# branches, and the mean clk arrival rose from 2.24 to 3.09 ns at the slow corner. Each clock gate
# of the RTL is therefore copied beside every group of up to clock_gate_group of its flops, split
# by place, so that a copy drives its flops directly as a leaf buffer would. The copies share the
# gate's clock, enable and test enable.
proc split_by_place {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
    set first [expr {int(ceil(double([llength $sinks]) / $limit)) / 2 * $limit}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$first - 1}]] $limit] \
                   [split_by_place [lrange $sorted $first end] $limit]]
}

# Halves of a group whose flops span more than so many dbu, along x and y together
proc split_by_span {sinks span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] < 2 || $width + $height <= $span * $::dbu} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sinks] / 2}]
    return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $span] \
                   [split_by_span [lrange $sorted $half end] $span]]
}

if {$clock_gate_copies} {
    set copies 0
    set gates {}
    set gated_insts {}
    # Kept cells can't be reconnected, so the gates are released until the tree is built.
    foreach inst [$block getInsts] {
        if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            lappend gates $inst
            $inst setDoNotTouch 0
        }
    }
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $iterm $x $y]
            }
        }
        foreach sink $sinks {
            dict set gated_insts [[[lindex $sink 0] getInst] getName] 1
        }
        # Under a trunk, no copy serves flops of two register regions, nor flops further apart than
        # clock_gate_span, since the gate's one size drives its wire from the middle.
        set groups [split_by_place $sinks $clock_gate_group]
        if {[llength $clock_trunk] > 0} {
            set groups {}
            foreach part [split_by_region $sinks] {
                foreach group [split_by_place $part $clock_gate_group] {
                    lappend groups {*}[split_by_span $group $clock_gate_span]
                }
            }
        }
        set index 0
        foreach group $groups {
            set x [expr {round([mean [lmap sink $group {lindex $sink 1}]])}]
            set y [expr {round([mean [lmap sink $group {lindex $sink 2}]])}]
            if {$index == 0} {
                $gate setLocation $x $y
                incr index
                continue
            }
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
            set net [odb::dbNet_create $block [$output getName]_copy$index]
            $net setSigType CLOCK
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr index
            incr copies
        }
    }
    puts "clock gates: [llength $gates], copies added: $copies"

}

# CLOCK TREES
# The test clock muxes are not copied, so that fe_clk and spi_sck keep a root each behind them.
# With a trunk of its own, the builder makes only the trees below its taps.
set tree_nets {}
if {[llength $clock_trunk] > 0} {
    set tree_nets [build_clock_trunk]
}
estimate_parasitics -placement
set builder_options [list -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -no_gate_clones]
if {[llength $tree_nets] == 0} {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$builder_options
} elseif {$clock_region_buffers eq $clock_buffers && $clock_region_root_buffer eq $clock_root_buffer} {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$builder_options -clk_nets $tree_nets
} else {
    # The regions' trees take cells of their own, so the pads' and test muxes' trees are built
    # first, in a run of their own, and stand when the regions' trees are balanced.
    set region_nets [lsearch -all -inline $tree_nets clock_trunk_*]
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$builder_options \
        -clk_nets [lsearch -all -inline -not $tree_nets clock_trunk_*]
    clock_tree_synthesis -buf_list $clock_region_buffers -root_buf $clock_region_root_buffer {*}$builder_options \
        -clk_nets $region_nets
}
if {[llength $clock_trunk] > 0} {
    collapse_single_buffers
}

# PROPAGATED CONSTRAINTS
# Port budgets that follow the tree are measured again from the built clocks.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement


# HAND SCHEDULED SINKS
# A group of clock pins is taken off its leaf and hung from a cell of its own, a buffer or for
# falling-edge flops an inverter, placed beside them and fed from the tree net whose arrival, with
# that cell, comes closest to a target by a first estimate: 0.15 ns for the cell and 0.5 ns a
# millimetre of input wire, with a millimetre away costing as much as a 0.1 ns miss. The SRAM
# clocks keep that estimate, and the record port groups are timed and moved further below. Leaves
# left without loads go with their nets.

proc hang_from_tree {iterms target name cell} {
    global block dbu max_fanout
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {round([mean $xs])}]
    set y [expr {round([mean $ys])}]
    # An inverter's flops take the falling clk edge, which reaches the source net as a fall.
    set inverting [string match sg13g2_inv_* $cell]
    set best {}
    foreach entry [tree_drivers [expr {$inverting ? "v" : "^"}] [expr {$inverting ? "f" : "r"}]] {
        lassign $entry driver output arrival
        if {[llength [[$output getNet] getITerms]] > $max_fanout} {
            continue
        }
        lassign [$driver getLocation] dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        set cost [expr {abs($arrival + 0.15 + 0.5e-3 * $distance - $target) + 0.1e-3 * $distance}]
        if {$best eq "" || $cost < [lindex $best 3]} {
            set best [list $output $distance $arrival $cost]
        }
    }
    if {$best eq ""} {
        error "$name: no tree net has room for another load"
    }
    lassign $best output distance arrival

    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master ${name}_schedule]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect [$output getNet]
        } else {
            [$inst findITerm [$mterm getName]] connect $net
        }
    }
    foreach iterm $iterms {
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        remove_empty_leaves $old
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    # A far source gets repeaters along the way, so that the long wire loads a repeater and not
    # the tree net, which would slow every register below it.
    set repeaters 0
    if {$::schedule_repeater_reach > 0 && $distance > $::schedule_repeater_reach} {
        set repeaters [expr {int(ceil($distance / $::schedule_repeater_reach)) - 1}]
        lassign [[$output getInst] getLocation] dx dy
        set feed [$output getNet]
        set repeater_master [[ord::get_db] findMaster $::schedule_buffer]
        for {set index 1} {$index <= $repeaters} {incr index} {
            set share [expr {double($index) / ($repeaters + 1)}]
            set repeater [odb::dbInst_create $block $repeater_master ${name}_repeat$index]
            set repeated [odb::dbNet_create $block ${name}_repeat${index}_clock]
            $repeated setSigType CLOCK
            [$repeater findITerm A] connect $feed
            [$repeater findITerm X] connect $repeated
            $repeater setLocation [expr {round($dx + $share * ($x - $dx))}] [expr {round($dy + $share * ($y - $dy))}]
            $repeater setPlacementStatus PLACED
            set feed $repeated
        }
        set input [$inst findITerm A]
        $input disconnect
        $input connect $feed
    }
    puts [format "%s: %d pins, target %.3f ns, fed from %s at %.3f ns, %.0f um away, %d repeaters" $name \
        [llength $iterms] $target [[$output getInst] getName] $arrival $distance $repeaters]
}

# Arrivals are read in functional mode, since a free test_mode reaches the test clock muxes as data
# and spoils the late arrival behind them.
set_case_analysis 0 [get_ports test_mode]

# SRAM CLOCK SCHEDULE
# Each macro leads the registers around it by the planned amount.
set register_pins {}
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} {
        lappend register_pins [list $inst $pin [clock_arrival $pin clk ^ slow]]
    }
}
set clock_mean [mean [lsearch -all -inline -not [lmap entry $register_pins {lindex $entry 2}] {}]]
puts [format "clk registers: %d, mean arrival %.3f ns" [llength $register_pins] $clock_mean]
if {[llength $clock_trunk] > 0} {
    report_clock_regions
}

set reach [expr {round($sram_neighbourhood * $dbu)}]
set sram_targets {}
dict for {group pins} $sram_clocks {
    set name [lindex $group 0]
    set macro [$block findInst $name]
    set box [$macro getBBox]
    set arrivals {}
    foreach entry $register_pins {
        lassign $entry inst pin arrival
        lassign [$inst getLocation] x y
        if {$arrival ne "" && $x > [$box xMin] - $reach && $x < [$box xMax] + $reach
            && $y > [$box yMin] - $reach && $y < [$box yMax] + $reach} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        error "no clk register near $name"
    }
    set target [expr {[mean $arrivals] - [dict get $sram_leads $group]}]
    dict set sram_targets $group $target
    dict set sram_names $group sram_[llength $sram_targets]
    hang_from_tree [lmap pin $pins {$macro findITerm $pin}] $target sram_[llength $sram_targets] $schedule_buffer
}
detailed_placement
estimate_parasitics -placement

# Under a trunk the first estimate misses by up to half a nanosecond, so each group is timed where
# it hangs and moved, as the record port groups are below. Feeds left without loads go.
if {[llength $clock_trunk] > 0} {
    # Groups share feeds, so a later move can shift an earlier group, and a second pass mends that.
    foreach pass {1 2} {
        dict for {group name} $sram_names {
            lassign [settle_schedule $name [dict get $sram_targets $group] $sram_clock_tolerance $sram_clock_trials] \
                miss trials
            puts [format "%s: %+.3f ns from the target after %d trials" $name $miss $trials]
        }
    }
    detailed_placement
    estimate_parasitics -placement
}
dict for {group target} $sram_targets {
    set name [lindex $group 0]
    set pin [lindex [dict get $sram_clocks $group] 0]
    set arrival [clock_arrival [get_pins $name/$pin] clk ^ slow]
    puts [format "SRAM clock %s %s: %.3f ns, %.3f ns from the target" $name $pin $arrival [expr {$arrival - $target}]]
}

# GATED REGISTERS
# The arrival of the flops behind the gates, against the free registers
if {$clock_gate_copies} {
    set gated {}
    foreach entry $register_pins {
        lassign $entry inst pin arrival
        if {[dict exists $gated_insts [$inst getName]] && $arrival ne ""} {
            lappend gated $arrival
        }
    }
    if {[llength $gated] == 0} {
        error "no gated clk register has a clock arrival"
    }
    puts [format "gated clk registers: %d, mean arrival %.3f ns, %.3f to %.3f ns" [llength $gated] [mean $gated] \
        [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated]]
    foreach inst [$block getInsts] {
        if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# RECORD PORT CLOCKS
# rec_clk leaves through the divider flop on the rising clk edge, and rec_data and rec_valid
# through falling-edge flops behind an inverter. Both groups are brought to the mean arrival of the
# clk registers, which sign-off holds their port paths to and which keeps rec_clk and the data
# framed at every corner. A falling edge crosses the tree about 0.6 ns later than a rising one at
# the slow corner, so the inverters hang well up the tree, where the placement model of a long wire
# is poor. Each group is therefore timed where it hangs, and moved until it lands within the
# tolerance.
set divider [get_pins -of_objects [get_cells -hierarchical *u_record_port.rec_clk_q*] -filter "name == CLK"]
set data_flops [get_cells -hierarchical {*u_record_port.rec_data_q* *u_record_port.rec_valid_q*}]
set data_clock_pins [get_pins -of_objects $data_flops -filter "name == CLK"]
if {[llength $divider] != 1 || [llength $data_clock_pins] != 9} {
    error "record port: [llength $divider] divider and [llength $data_clock_pins] data clock pins found"
}
set port_target [register_clock_mean slow]
puts [format "record port target: %.3f ns, the mean over every clk register" $port_target]
hang_from_tree [list [sta::sta_to_db_pin $divider]] $port_target record_divider $schedule_buffer
set data_iterms [lmap pin $data_clock_pins {sta::sta_to_db_pin $pin}]
hang_from_tree [lrange $data_iterms 0 4] $port_target record_data_0 $schedule_inverter
hang_from_tree [lrange $data_iterms 5 end] $port_target record_data_1 $schedule_inverter

foreach name $record_groups {
    lassign [settle_schedule $name $port_target $record_clock_tolerance $record_clock_trials] miss
    if {abs($miss) > $record_clock_tolerance} {
        puts [format "%s: best found %+.3f ns from the target, over the tolerance of %.2f ns" $name \
            $miss $record_clock_tolerance]
    }
}
detailed_placement
estimate_parasitics -placement
set data_arrivals [lmap pin $data_clock_pins {clock_arrival $pin clk v slow}]
puts [format "record port clocks: divider %.3f ns, data %.3f to %.3f ns after the falling edge" \
    [clock_arrival $divider clk ^ slow] [tcl::mathfunc::min {*}$data_arrivals] [tcl::mathfunc::max {*}$data_arrivals]]

# FORWARDED CLOCK
# The rec_clk pad gets a driver of its own on the divider's output, and repair leaves both nets
# alone. Rebuffered as data, the pad had ended behind four small buffers, 1.8 ns later than the
# record data that rec_clk must frame.
set divider_inst [sta::sta_to_db_inst [get_cells -hierarchical *u_record_port.rec_clk_q*]]
set port_net [get_nets -of_objects [get_ports rec_clk]]
set pad [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction == output"]]]
set pad_input [$pad findITerm c2p]
set divider_net [[$divider_inst findITerm Q] getNet]
$pad_input disconnect
set forward [odb::dbInst_create $block [[ord::get_db] findMaster $forward_buffer] rec_clk_driver]
set forward_net [odb::dbNet_create $block rec_clk_forward]
[$forward findITerm A] connect $divider_net
[$forward findITerm X] connect $forward_net
$pad_input connect $forward_net
lassign [$divider_inst getLocation] x y
$forward setLocation $x $y
$forward setPlacementStatus PLACED
foreach object [list $forward $forward_net $divider_net] {
    $object setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement

# TEST CLOCK MUXES
# In test mode the fe_clk and spi_sck registers hang from clk behind their mux and a tree of their
# own, which the tree builder does not count into the mux's clk input. Sign-off holds the port
# registers among them within 0.5 ns of the mean clk arrival in bist mode, so a mux whose registers
# come out later than that mean by more than test_clock_tolerance takes its clk input from the tree
# net that brings them to it.
foreach mux_name $test_clock_muxes {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set mux [get_cells -hierarchical *u_clock_reset.$mux_name.u_mux]
    if {[llength $mux] != 1} {
        error "test clock mux $mux_name: [llength $mux] cells found"
    }
    set mux_inst [sta::sta_to_db_inst $mux]
    set test_input [$mux_inst findITerm A1]
    set nets [list [[$mux_inst findITerm X] getNet]]
    set sinks {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in $clock_buffers} {
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set arrivals [lsearch -all -inline -not [lmap pin $sinks {clock_arrival [get_pins $pin] clk ^ slow}] {}]
    if {[llength $arrivals] == 0} {
        error "test clock mux $mux_name: no register behind it has a clk arrival"
    }
    set behind [mean $arrivals]
    set clk_mean [register_clock_mean slow]
    set late [expr {$behind - $clk_mean}]
    set input_arrival [clock_arrival [get_pins [$mux_inst getName]/A1] clk ^ slow]
    puts [format "test clock mux %s: %d registers at %.3f ns, %+.3f ns from the mean %.3f ns, clk input at %.3f ns" \
        $mux_name [llength $arrivals] $behind $late $clk_mean $input_arrival]
    if {$late > $test_clock_tolerance} {
        set kept [$mux_inst isDoNotTouch]
        $mux_inst setDoNotTouch 0
        hang_from_tree [list $test_input] [expr {$input_arrival - $late}] $mux_name $schedule_buffer
        $mux_inst setDoNotTouch $kept
        # Under a trunk the first estimate left the fe_clk registers 0.26 ns late, and sign-off's port
        # skew 0.035 ns over its bound (run 021), so the mux's input is timed and moved as well.
        if {[llength $clock_trunk] > 0} {
            settle_schedule $mux_name [expr {$input_arrival - $late}] $sram_clock_tolerance $sram_clock_trials
        }
        detailed_placement
        estimate_parasitics -placement
        puts [format "test clock mux %s: registers now at %.3f ns" $mux_name \
            [mean [lsearch -all -inline -not [lmap pin $sinks {clock_arrival [get_pins $pin] clk ^ slow}] {}]]]
    }
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
}

# SPI OUTPUT FLOP
# In bist mode spi_miso has the tester budget of 1.667 ns against clk, which reaches miso_q through
# the test clock mux, and the 16 mA pad takes 3.6 ns into 5 pF. The flop is therefore clocked ahead
# of the rest of the spi_sck tree, from the net of that tree whose bist-mode arrival comes closest
# to the mean clk arrival less spi_miso_lead. Sign-off holds a port register within 0.5 ns of the
# mean, and the pad path leaves about as much room on the late side. Its own hold is repaired below.
# A grade whose spi_miso is held low in test mode sets no lead and skips this step.
if {$spi_miso_lead ne ""} {
    set miso_clock [get_pins -of_objects [get_cells -hierarchical *u_spi_target.miso_q*] -filter "name == CLK"]
    set spi_mux [get_cells -hierarchical *u_clock_reset.u_spi_sck_mux.u_mux]
    if {[llength $miso_clock] != 1 || [llength $spi_mux] != 1} {
        error "spi_miso flop: [llength $miso_clock] clock pins and [llength $spi_mux] muxes found"
    }
    set clk_mean [register_clock_mean slow]
    set miso_target [expr {$clk_mean - $spi_miso_lead}]
    unset_case_analysis [get_ports test_mode]
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]

    # The spi_sck tree below the mux, net by net
    set miso_iterm [sta::sta_to_db_pin $miso_clock]
    lassign [$miso_iterm getAvgXY] found miso_x miso_y
    set mux_net [[[sta::sta_to_db_inst $spi_mux] findITerm X] getNet]
    set spi_nets [list $mux_net]
    for {set index 0} {$index < [llength $spi_nets]} {incr index} {
        foreach iterm [[lindex $spi_nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $clock_buffers} {
                lappend spi_nets [[$inst findITerm X] getNet]
            }
        }
    }
    set best {}
    foreach net $spi_nets {
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] clk ^ slow]
        if {$arrival eq "" || ($net ne $mux_net && [llength [$net getITerms]] > $max_fanout)} {
            continue
        }
        set distance [net_distance $net $miso_x $miso_y]
        set estimate [expr {$arrival + $schedule_wire_delay * 1e-3 * $distance}]
        if {$best eq "" || abs($estimate - $miso_target) < abs([lindex $best 1] - $miso_target)} {
            set best [list $net $estimate]
        }
    }
    if {$best eq ""} {
        error "spi_miso flop: no net of the spi_sck tree has a bist arrival"
    }
    set old_net [$miso_iterm getNet]
    if {[lindex $best 0] ne $old_net} {
        $miso_iterm disconnect
        $miso_iterm connect [lindex $best 0]
        remove_empty_leaves $old_net
    }
    estimate_parasitics -placement
    puts [format "spi_miso flop: fed from %s of %d spi_sck tree nets, bist arrival %.3f ns, %.3f ns ahead of the mean %.3f ns" \
        [[lindex $best 0] getName] [llength $spi_nets] [clock_arrival $miso_clock clk ^ slow] \
        [expr {$clk_mean - [clock_arrival $miso_clock clk ^ slow]}] $clk_mean]
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
}

# Trunk feeds and repeater chains that no group took are removed.
if {[llength $clock_trunk] > 0} {
    foreach inst [$block getInsts] {
        if {[string match clock_trunk_* [$inst getName]] || [string match *_repeat* [$inst getName]]} {
            set output [[$inst findITerm X] getNet]
            if {[llength [$output getITerms]] == 1} {
                remove_empty_leaves $output
            }
        }
    }
    detailed_placement
    estimate_parasitics -placement
}

# The regions once more, after every scheduled group has hung from the trunk
if {[llength $clock_trunk] > 0} {
    set_case_analysis 0 [get_ports test_mode]
    report_clock_regions
    unset_case_analysis [get_ports test_mode]
}

# TIMING REPAIR
# Both corners, with the flow SDC's free test_mode and scan_en, so that shift and bist paths are
# repaired too.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
write_timing_report $run_dir/reports/cts_timing.txt \
    "Timing of $design after the clock tree, slow and fast corners, [file tail $sdc_file], propagated clocks, placement wire estimate"

# SAVE
write_db $run_dir/7_cts.odb
write_def $run_dir/7_cts.def
