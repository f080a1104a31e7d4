source [file join [file dirname [info script]] settings.tcl]

# READ
foreach lib $lib_files {
    read_liberty $lib
}
read_db $run_dir/2_scan_swap.odb
global_connect

# CORE GRID
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2} -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset
add_pdn_stripe -grid core -layer Metal1 -followpins -width 0.44 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# Metal5 straps along each SRAM strip, joined to the Metal4 supply pins below and TopMetal1 above.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo 0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# PAD CONNECTIONS
# The kit's supply pads keep their VDD rail (TopMetal1, 140 to 158 um deep) behind the VSS rail
# (TopMetal1, 160 to 178 um), and only VDD pads carry a TopMetal2 pin (141.5 to 156.5 um), so
# pdngen finds no way in on the north and south sides. Each core supply pad gets its own strap,
# VDD from the TopMetal2 pin and VSS from the TopMetal1 rail. A strap that must pass the other
# net's ring takes the layer that ring is not on: VDD on the north and south steps down to
# TopMetal1 in the gap before the rings, VSS on the east and west climbs to TopMetal2.
# Which ring is outside is read from the rings, and a strap slides along its pad until it
# clears the other net's straps.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# A TopVia2 array that fills a rectangle, one via master per size
proc place_top_via {swire box} {
    lassign $box x0 y0 x1 y1
    set cut 900
    set space 1060
    set enclosure 500
    set cols [expr {($x1 - $x0 - 2 * $enclosure + $space) / ($cut + $space)}]
    set rows [expr {($y1 - $y0 - 2 * $enclosure + $space) / ($cut + $space)}]
    if {$cols < 1 || $rows < 1} {
        error "no room for a via in $box"
    }
    set name "pad_via_${cols}x${rows}"
    set via [$::block findVia $name]
    if {$via eq "NULL"} {
        set params [odb::dbViaParams]
        $params setBottomLayer $::tm1
        $params setCutLayer [$::tech findLayer TopVia2]
        $params setTopLayer $::tm2
        $params setXCutSize $cut
        $params setYCutSize $cut
        $params setXCutSpacing $space
        $params setYCutSpacing $space
        foreach side {XBottom YBottom XTop YTop} {
            $params set${side}Enclosure $enclosure
        }
        $params setNumCutCols $cols
        $params setNumCutRows $rows
        set via [odb::dbVia_create $::block $name]
        $via setViaGenerateRule [$::tech findViaGenerateRule viaTop2Array]
        $via setViaParams $params
    }
    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# Wires of a net on one layer, of the given shape types (all if none), grown by the spacing a
# strap must keep
proc keep_out {net layer margin {types {}}} {
    set boxes {}
    foreach wire [[$::block findNet $net] getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
                continue
            }
            if {[llength $types] > 0 && [$shape getWireShapeType] ni $types} {
                continue
            }
            lappend boxes [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
        }
    }
    return $boxes
}

proc clear_of {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 0
        }
    }
    return 1
}

# A pad strap runs under 50 um beside any other line, so 2 um holds on both layers. The core
# straps of its own net are kept as far away, because a strap that came just short of one
# would break the spacing rule, and one that overlapped it would put its vias onto the core
# strap's vias at the ring.
foreach net {VDD VSS} {
    foreach layer [list $tm1 $tm2] {
        set blocked($net,[$layer getName]) [keep_out $net $layer [um 2.0]]
        set own_straps($net,[$layer getName]) [keep_out $net $layer [um 2.0] STRIPE]
    }
}

# Ring sides by net and side, as {low high} across the side
foreach net {VDD VSS} {
    set count 0
    foreach wire [[$block findNet $net] getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia] || [$shape getWireShapeType] ne "RING"} {
                continue
            }
            if {[$shape getDX] > [$shape getDY]} {
                set side [expr {[$shape yMin] < [$core yMin] ? "s" : "n"}]
                set ring($net,$side) [list [$shape yMin] [$shape yMax]]
            } else {
                set side [expr {[$shape xMin] < [$core xMin] ? "w" : "e"}]
                set ring($net,$side) [list [$shape xMin] [$shape xMax]]
            }
            incr count
        }
    }
    if {$count != 4} {
        error "$net ring has $count sides"
    }
}
set half_width [expr {[um $pad_strap_width_um] / 2}]

set pad_straps 0
set feeds [open $run_dir/pad_feeds.txt w]
foreach inst [$block getInsts] {
    if {![regexp {^u_pad_(vdd|vss)_([nsew])\d$} [$inst getName] -> net_name side]} {
        continue
    }
    set box [$inst getBBox]
    set net [string toupper $net_name]
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set swire [lindex [[$block findNet $net] getSWires] 0]

    # edge is the pad's outer edge; sign is +1 where the core lies toward larger coordinates
    switch $side {
        s { set edge [$box yMin]; set sign 1 }
        n { set edge [$box yMax]; set sign -1 }
        w { set edge [$box xMin]; set sign 1 }
        e { set edge [$box xMax]; set sign -1 }
    }
    set vertical [expr {$side in {n s}}]
    set pad_start [expr {$vertical ? [$box xMin] : [$box yMin]}]
    set ring_layer [expr {$vertical ? $tm2 : $tm1}]

    # The strap ends on the ring's core-side edge. Segments are {layer from to} and vias
    # {from to}, both as coordinates across the pad edge.
    lassign $ring($net,$side) ring_low ring_high
    lassign $ring($other,$side) other_low other_high
    set ring_far [expr {$sign > 0 ? $ring_high : $ring_low}]
    set ring_near [expr {$sign > 0 ? $ring_low : $ring_high}]
    set outer [expr {$sign > 0 ? $ring_low < $other_low : $ring_high > $other_high}]
    set other_near [expr {$sign > 0 ? $other_low : $other_high}]
    set pad_depth [[$inst getMaster] getHeight]
    if {$net eq "VSS"} {
        set pin [expr {$edge + $sign * [um 160.0]}]
        set pin_end [expr {$edge + $sign * [um 178.0]}]
        set span {2.0 78.0}
        if {$vertical || $outer} {
            set segments [list [list $tm1 $pin $ring_far]]
            set vias [expr {$ring_layer eq $tm1 ? {} : [list [list $ring_near $ring_far]]}]
        } else {
            set segments [list [list $tm2 $pin $ring_far]]
            set vias [list [list $pin $pin_end] [list $ring_near $ring_far]]
        }
    } else {
        set pin [expr {$edge + $sign * [um 141.5]}]
        set pin_end [expr {$edge + $sign * [um 156.5]}]
        set span {7.5 72.5}
        if {!$vertical || $outer} {
            set segments [list [list $tm2 $pin $ring_far]]
            set vias [expr {$ring_layer eq $tm2 ? {} : [list [list $ring_near $ring_far]]}]
        } else {
            set step_near [expr {$edge + $sign * ($pad_depth + [um 1.7])}]
            set step_far [expr {$other_near - $sign * [um 2.0]}]
            set segments [list [list $tm2 $pin $step_far] [list $tm1 $step_near $ring_far]]
            set vias [list [list $step_near $step_far] [list $ring_near $ring_far]]
        }
    }

    # slide the strap along the pad, from the centre outward, until every segment is clear
    set chosen {}
    set centre [expr {$pad_start + [um 40.0]}]
    for {set step 0} {$step <= [um 30.0] && $chosen eq ""} {incr step [um 0.5]} {
        foreach shift [list $step [expr {-$step}]] {
            set mid [expr {$centre + $shift}]
            set lo [expr {$mid - $half_width}]
            set hi [expr {$mid + $half_width}]
            if {$lo < $pad_start + [um [lindex $span 0]] || $hi > $pad_start + [um [lindex $span 1]]} {
                continue
            }
            set boxes {}
            set clear 1
            foreach segment $segments {
                lassign $segment layer a b
                set near [expr {min($a, $b)}]
                set far [expr {max($a, $b)}]
                set rect [expr {$vertical ? [list $lo $near $hi $far] : [list $near $lo $far $hi]}]
                set name [$layer getName]
                if {![clear_of $rect $blocked($other,$name)] || ![clear_of $rect $own_straps($net,$name)]} {
                    set clear 0
                }
                lappend boxes [list $layer $rect]
            }
            if {$clear} {
                set chosen [list $lo $hi $boxes]
                break
            }
        }
    }
    if {$chosen eq ""} {
        error "no clear place for the strap of [$inst getName]"
    }
    lassign $chosen lo hi boxes
    foreach entry $boxes {
        lassign $entry layer rect
        odb::dbSBox_create $swire $layer {*}$rect STRIPE
    }
    foreach via $vias {
        set near [tcl::mathfunc::min {*}$via]
        set far [tcl::mathfunc::max {*}$via]
        place_top_via $swire [expr {$vertical ? [list $lo $near $hi $far] : [list $near $lo $far $hi]}]
    }

    # The feed point is the middle of the strap over the pad's own supply pin. Sign-off takes
    # these as the net's sources, since it reads no connection inside a pad.
    set across [expr {($lo + $hi) / 2.0 / $dbu}]
    set along [expr {($pin + $pin_end) / 2.0 / $dbu}]
    set feed_layer [[lindex $segments 0 0] getName]
    set point [expr {$vertical ? [list $across $along] : [list $along $across]}]
    puts $feeds [format "%s %s %.2f %.2f %s" $net $feed_layer {*}$point [$inst getName]]
    incr pad_straps
}
close $feeds
puts "pad straps: $pad_straps"
if {$pad_straps != 12} {
    error "expected 12 core supply pads, found $pad_straps"
}

# CHECK
# The pad ring's own supplies are joined only by the pads' abutting rails.
foreach net {VDD VSS IOVDD IOVSS} {
    check_power_grid -net $net
}

# SAVE
write_db $run_dir/3_pdn.odb
write_def $run_dir/3_pdn.def
