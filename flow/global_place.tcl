source [file join [file dirname [info script]] settings.tcl]

# READ
foreach lib $lib_files {
    read_liberty $lib
}
read_db $run_dir/3_pdn.odb
read_sdc $sdc_file
set layers $routing_layer_min-$routing_layer_max
set_routing_layers -signal $layers -clock $layers

# KEPT CELLS
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
    foreach pattern $kept_cells {
        if {[regexp $pattern [$inst getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "kept cells: $kept"

# SYNTHESIS BUFFERS
# Buffers chosen by synthesis before any cell had a place are taken out by name. An empty list
# is never passed, since remove_buffers with no argument strips every buffer.
set synthesis_buffers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
        && [regexp {^_\d+_$} [$inst getName]]} {
        lappend synthesis_buffers [$inst getName]
    }
}
puts "synthesis buffers: [llength $synthesis_buffers]"
if {[llength $synthesis_buffers] > 0} {
    remove_buffers {*}$synthesis_buffers
}

# PAD-SIDE OUTPUT CELLS
# Each output pad's c2p pin is driven from the nearest free site over a net of its own. A flop
# that drives the pad is moved there at its strongest size, and a buffer beside it takes any other
# loads of its output and, later, the scan chain. Logic that drives a pad gets a buffer of its own there. The cells
# are locked and the pad nets kept from repair. The spi_miso flop takes the spi_sck test mux
# along, since the clock tree stage clocks it straight from the mux output.
set dbu [$block getDbUnitsPerMicron]
set taken {}

proc free_site {master x y} {
    global block taken
    set width [$master getWidth]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set step [$row getSpacing]
        set row_y [$box yMin]
        set low [$box xMin]
        set high [expr {[$box xMax] - $width}]
        if {$high < $low} {
            continue
        }
        set start [expr {$low + round(double(min(max($x - $width / 2, $low), $high) - $low) / $step) * $step}]
        foreach direction {1 -1} {
            for {set site_x $start} {$site_x >= $low && $site_x <= $high} {incr site_x [expr {$direction * $step}]} {
                set clash 0
                foreach spot $taken {
                    lassign $spot tx ty tw
                    if {$ty == $row_y && $site_x < $tx + $tw && $tx < $site_x + $width} {
                        set clash 1
                        break
                    }
                }
                if {!$clash} {
                    break
                }
            }
            if {$clash || $site_x < $low || $site_x > $high} {
                continue
            }
            set distance [expr {abs($site_x + $width / 2 - $x) + abs($row_y + [$box dy] / 2 - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $site_x $row_y [$row getOrient]]
            }
        }
    }
    if {$best eq ""} {
        error "no free site for [$master getName] near $x $y"
    }
    return [lrange $best 1 end]
}

proc put_beside_pad {inst x y} {
    global taken dbu
    lassign [free_site [$inst getMaster] $x $y] site_x site_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus LOCKED
    lappend taken [list $site_x $site_y [[$inst getMaster] getWidth]]
    return [format "%.0f um" [expr {(abs($site_x - $x) + abs($site_y - $y)) / double($dbu)}]]
}

set db [ord::get_db]
foreach pad [$block getInsts] {
    if {![string match $output_pad_pattern [[$pad getMaster] getName]] || [$pad getName] in $pad_side_skip} {
        continue
    }
    set port [regsub {^u_pad_} [$pad getName] {}]
    set c2p [$pad findITerm c2p]
    lassign [$c2p getAvgXY] found pin_x pin_y
    set net [$c2p getNet]
    set drivers [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] {}]
    if {[llength $drivers] != 1} {
        error "$port: [llength $drivers] drivers on the c2p net"
    }
    set driver [[lindex $drivers 0] getInst]
    set driver_master [[$driver getMaster] getName]
    if {[dict exists $pad_flop_upsize $driver_master] || $driver_master in [dict values $pad_flop_upsize]} {
        if {[dict exists $pad_flop_upsize $driver_master]} {
            $driver swapMaster [$db findMaster [dict get $pad_flop_upsize $driver_master]]
        }
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] \
            {expr {[$iterm isOutputSignal] || $iterm eq $c2p ? "" : $iterm}}] {}]
        puts "$port: [$driver getName] ([[$driver getMaster] getName]) [put_beside_pad $driver $pin_x $pin_y] from c2p"
        set buffer [odb::dbInst_create $block [$db findMaster $pad_buffer] ${port}_load_buffer]
        set load_net [odb::dbNet_create $block ${port}_loads]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $load_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $load_net
        lassign [$driver getLocation] x y
        puts "$port: [llength $loads] other loads behind ${port}_load_buffer, [put_beside_pad $buffer $x $y] from the flop"
        if {[string match *u_spi_target.miso_q* [$driver getName]]} {
            set mux [lsearch -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {u_clock_reset\\?[./]u_spi_sck_mux\\?[./]u_mux$}]
            if {$mux eq ""} {
                error "spi_sck test mux not found"
            }
            lassign [$driver getLocation] x y
            puts "$port: $mux [put_beside_pad [$block findInst $mux] $x $y] from the flop"
        }
    } else {
        set buffer [odb::dbInst_create $block [$db findMaster $pad_buffer] ${port}_pad_driver]
        set pad_net [odb::dbNet_create $block ${port}_pad_drive]
        $c2p disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $pad_net
        $c2p connect $pad_net
        $buffer setDoNotTouch 1
        set net $pad_net
        puts "$port: ${port}_pad_driver after [$driver getName] ($driver_master), [put_beside_pad $buffer $pin_x $pin_y] from c2p"
    }
    $net setDoNotTouch 1
}
global_connect

# SPI BAY
# The SPI target is held to the free corner of the core behind its pads, where the spi_miso flop
# and the spi_sck test mux stand. Its clock subtree from the mux then stays short, and the miso
# flop, clocked straight from the mux, leads the other registers by less than port skew allows.
set core [$block getCoreArea]
set bay_width [expr {round($spi_bay_width * $dbu)}]
set bay_height [expr {round($spi_bay_height * $dbu)}]
set bay [odb::dbRegion_create $block spi_bay]
$bay setRegionType INCLUSIVE
odb::dbBox_create $bay [expr {[$core xMax] - $bay_width}] [expr {[$core yMax] - $bay_height}] [$core xMax] [$core yMax]
set members 0
foreach inst [$block getInsts] {
    if {[regexp $spi_bay_cells [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
        $bay addInst $inst
        incr members
    }
}
puts "spi bay: $members cells in the north-east $spi_bay_width x $spi_bay_height um of the core"

# GLOBAL PLACEMENT
# Timing-driven, with ideal clocks. The scan inputs are still open, and are stitched from
# these places.
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SAVE
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $run_dir/4_global_place.odb
write_def $run_dir/4_global_place.def
