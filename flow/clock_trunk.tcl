# FLOORPLAN ANCHORS
# The register regions are bounded by the macros' edges, so no branch of the tree builder's halving
# falls on a macro row.
set core [$block getCoreArea]
set anchors [dict create \
    core_x0 [expr {[$core xMin] / double($dbu)}] core_y0 [expr {[$core yMin] / double($dbu)}] \
    core_x1 [expr {[$core xMax] / double($dbu)}] core_y1 [expr {[$core yMax] / double($dbu)}]]
set south_rows {}
set north_rows {}
set middle_rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        lappend south_rows $box
    } elseif {[$box yMax] >= [$core yMax] - 50 * $dbu} {
        lappend north_rows $box
    } else {
        lappend middle_rows $box
    }
}
if {[llength $south_rows] == 0 || [llength $north_rows] == 0 || [llength $middle_rows] == 0} {
    error "clock trunk: macro rows not found ([llength $south_rows] south, [llength $middle_rows] middle, [llength $north_rows] north)"
}
proc box_extreme {boxes side pick} {
    global dbu
    expr {[tcl::mathfunc::$pick {*}[lmap box $boxes {$box $side}]] / double($dbu)}
}
dict set anchors south_top [box_extreme $south_rows yMax max]
dict set anchors south_x0 [box_extreme $south_rows xMin min]
dict set anchors south_x1 [box_extreme $south_rows xMax max]
dict set anchors north_x1 [box_extreme $north_rows xMax max]
dict set anchors north_west_x1 [box_extreme $north_rows xMax min]
dict set anchors north_bottom_high [box_extreme $north_rows yMin max]
dict set anchors middle_x0 [box_extreme $middle_rows xMin min]
dict set anchors middle_x1 [box_extreme $middle_rows xMax max]
dict set anchors middle_y0 [box_extreme $middle_rows yMin min]
dict set anchors middle_y1 [box_extreme $middle_rows yMax max]
dict set anchors north_bottom [box_extreme $north_rows yMin min]

# The clk pad's core side
proc pad_core_net {port} {
    global block
    set outside [[$block findBTerm $port] getNet]
    foreach iterm [[[lindex [$outside getITerms] 0] getInst] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $outside} {
            return [$iterm getNet]
        }
    }
    return ""
}
set pad_inst [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set root_net [pad_core_net clk]
if {$root_net eq ""} {
    error "clock trunk: the clk pad [$pad_inst getName] drives no net"
}
set pad_box [$pad_inst getBBox]
dict set anchors pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0 / $dbu}]

proc anchor_value {expression} {
    dict with ::anchors {
        return [expr [regsub -all {\m([a-z][a-z0-9_]*)\M} $expression {$\1}]]
    }
}
puts "clock trunk anchors: [dict map {name value} $anchors {format %.1f $value}]"

# REGIONS AND THEIR SINKS
# A clock gate copy stands at the middle of its flops, which can fall on a macro before
# legalizing, and a few cells stand in gaps between macros, so a place outside every region goes
# to the nearest.
proc region_of {x y {excluded ""}} {
    set home ""
    set nearest ""
    foreach {region box parent} $::clock_regions {
        if {$region eq $excluded} {
            continue
        }
        lassign [lmap corner $box {anchor_value $corner}] x0 y0 x1 y1
        set away [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
        if {$nearest eq "" || $away < $nearest} {
            set home $region
            set nearest $away
        }
    }
    return $home
}

# Sinks given as {iterm x y} in dbu, in one list for each region that holds some
proc split_by_region {sinks} {
    set parts {}
    foreach sink $sinks {
        lassign $sink iterm x y
        dict lappend parts [region_of [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] $sink
    }
    return [dict values $parts]
}

# TRUNK CELLS
# A wire from a cell in a side region runs up or down the region first, any other along its
# channel first, and a wire longer than clock_trunk_reach gets repeaters evenly along its way.
proc trunk_cell {name master input_net x y} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_trunk_$name]
    set net [odb::dbNet_create $block clock_trunk_${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $net
}

proc trunk_wire {name master input_net from to} {
    global anchors clock_trunk_reach
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set repeaters [expr {max(0, int(ceil($length / $clock_trunk_reach)) - 1)}]
    set in_side [expr {$x0 < [dict get $anchors middle_x0] || $x0 > [dict get $anchors middle_x1]}]
    set net $input_net
    for {set index 1} {$index <= $repeaters} {incr index} {
        set run [expr {$length * $index / ($repeaters + 1)}]
        if {$in_side} {
            set first [expr {abs($y1 - $y0)}]
            set along [expr {min($run, $first)}]
            set x [expr {$x0 + ($run > $first ? ($run - $first) * ($x1 > $x0 ? 1 : -1) : 0)}]
            set y [expr {$y0 + $along * ($y1 > $y0 ? 1 : -1)}]
        } else {
            set first [expr {abs($x1 - $x0)}]
            set along [expr {min($run, $first)}]
            set x [expr {$x0 + $along * ($x1 > $x0 ? 1 : -1)}]
            set y [expr {$y0 + ($run > $first ? ($run - $first) * ($y1 > $y0 ? 1 : -1) : 0)}]
        }
        set net [trunk_cell ${name}_repeat$index $master $net $x $y]
    }
    return [list $net $repeaters $length]
}

# TRUNK AND TAPS
proc build_clock_trunk {} {
    global block dbu anchors root_net clock_trunk clock_regions clock_tap_buffer
    # Every input on the pad's net goes to the region that holds it. The SRAM clock pins are off the
    # net by now.
    set region_sinks {}
    foreach {region box parent} $clock_regions {
        dict set region_sinks $region {}
    }
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        dict lappend region_sinks [region_of $x $y] [list $iterm $x $y]
    }

    # A region with too few sinks for a tree of its own hands them to the nearest other region.
    foreach {region box parent} $clock_regions {
        set sinks [dict get $region_sinks $region]
        if {[llength $sinks] == 0 || [llength $sinks] >= $::clock_region_min_sinks} {
            continue
        }
        dict set region_sinks $region {}
        foreach sink $sinks {
            lassign $sink iterm x y
            dict lappend region_sinks [region_of $x $y $region] $sink
        }
        puts "clock region $region: [llength $sinks] sinks handed to the nearest region"
    }

    set trunk_nets [dict create pad $root_net]
    dict set trunk_places pad [list [dict get $anchors pad_x] [dict get $anchors core_y0]]
    # Kept cells among the sinks, the test clock muxes, are released while they move to their taps.
    set pad_sinks [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set kept_sinks {}
    foreach iterm $pad_sinks {
        if {[[$iterm getInst] isDoNotTouch]} {
            lappend kept_sinks [$iterm getInst]
            [$iterm getInst] setDoNotTouch 0
        }
        $iterm disconnect
    }
    foreach {name parent x_expression y_expression master} $clock_trunk {
        set place [list [anchor_value $x_expression] [anchor_value $y_expression]]
        lassign [trunk_wire $name $master [dict get $trunk_nets $parent] [dict get $trunk_places $parent] $place] \
            net repeaters length
        dict set trunk_nets $name [trunk_cell $name $master $net {*}$place]
        dict set trunk_places $name $place
        puts [format "clock trunk %s: (%.1f, %.1f) from %s, %.0f um, %d repeaters" $name {*}$place $parent $length $repeaters]
    }

    # TAPS
    # The other clocks' pads and the test clock muxes keep trees of their own. They come first, so
    # that the trees behind the muxes stand when the regions' trees are balanced.
    set tap_nets {}
    foreach port {fe_clk spi_sck} {
        set net [pad_core_net $port]
        if {$net eq ""} {
            error "clock trunk: the $port pad drives no net"
        }
        lappend tap_nets [$net getName]
    }
    foreach mux [get_cells -hierarchical *u_clock_reset.*_mux.u_mux] {
        lappend tap_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]]
    }
    foreach {region box parent} $clock_regions {
        set sinks [dict get $region_sinks $region]
        if {[llength $sinks] == 0} {
            puts "clock region $region: no sinks, no tap"
            continue
        }
        set x [mean [lmap sink $sinks {lindex $sink 1}]]
        set y [mean [lmap sink $sinks {lindex $sink 2}]]
        lassign [trunk_wire $region $clock_tap_buffer [dict get $trunk_nets $parent] [dict get $trunk_places $parent] \
            [list $x $y]] net repeaters length
        set tap_net [trunk_cell ${region}_tap $clock_tap_buffer $net $x $y]
        foreach sink $sinks {
            [lindex $sink 0] connect $tap_net
        }
        lappend tap_nets [$tap_net getName]
        puts [format "clock region %s: %d sinks, tap at (%.1f, %.1f) from %s, %.0f um, %d repeaters" \
            $region [llength $sinks] $x $y $parent $length $repeaters]
    }
    foreach inst $kept_sinks {
        $inst setDoNotTouch 1
    }
    detailed_placement

    puts "clock trunk: trees built on [llength $tap_nets] nets"
    return $tap_nets
}

# Mean, earliest and latest clk arrival of the registers of each region, at the slow corner
proc report_clock_regions {} {
    set arrivals {}
    foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set arrival [clock_arrival $pin clk ^ slow]
        if {$arrival eq ""} {
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend arrivals [region_of [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] $arrival
    }
    foreach {region box parent} $::clock_regions {
        if {![dict exists $arrivals $region]} {
            puts "clock region $region: no registers"
            continue
        }
        set values [dict get $arrivals $region]
        puts [format "clock region %s: %d registers, mean %.3f ns, %.3f to %.3f ns" $region [llength $values] \
            [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}

# SINGLE LOADS
# Where the builder's halving of a region leaves a buffer with one buffer behind it, and where a
# tap drives only the builder's root, the upper cell is taken out and its input net drives the
# lower one. The trunk's own repeaters stay.
proc collapse_single_buffers {} {
    global block clock_buffers
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[[$inst getMaster] getName] ni $clock_buffers} {
                continue
            }
            if {![string match clkbuf_* $name] && ![string match clock_trunk_*_tap $name]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ni $clock_buffers} {
                continue
            }
            set input [[$inst findITerm A] getNet]
            set load [lindex $loads 0]
            $load disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            $load connect $input
            incr removed
            set changed 1
            break
        }
    }
    puts "clock tree: $removed buffers with a single buffer behind them taken out"
}
