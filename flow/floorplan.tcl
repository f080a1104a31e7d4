source [file join [file dirname [info script]] settings.tcl]

# READ
read_lef $tech_lef
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $lib_files {
    read_liberty $lib
}
read_verilog $netlist
link_design $design

# SIZES FROM THE NETLIST
exec python3 $flow_dir/floorplan.py --netlist $netlist --outline $floorplan_outline \
    --tcl $run_dir/floorplan_data.tcl --json $run_dir/floorplan.json >@ stdout
source $run_dir/floorplan_data.tcl

# DIE, CORE AND ROWS
initialize_floorplan -die_area $fp_die -core_area $fp_core -site $core_site
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# PAD RING
make_io_sites -horizontal_site $io_site -vertical_site $io_site -corner_site $io_corner_site \
    -offset $fp_io_offset
place_pads -row IO_SOUTH $fp_pads_south
place_pads -row IO_EAST $fp_pads_east
place_pads -row IO_NORTH $fp_pads_north
place_pads -row IO_WEST $fp_pads_west
place_corners $io_corner
foreach row {IO_SOUTH IO_EAST IO_NORTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# BOND PADS
# One on the outer edge of every pad, over its pad pin (x 5 to 75 um of the pad).
set pad_names [concat $fp_pads_south $fp_pads_east $fp_pads_north $fp_pads_west]
place_bondpad -bond $bond_pad_master -offset [list 5.0 [expr {-$fp_bond_pad}]] {*}$pad_names
remove_io_rows
global_connect

# PORTS ON THE PADS
# place_bondpad draws each port on its bond pad, which abuts the pad's own pad pin on every
# metal. The net between them is then complete, and is marked special so that the router
# leaves it alone.
set block [ord::get_db_block]
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set bond_pads 0
    set pads 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "pad"} {
            continue
        }
        if {[[[$iterm getInst] getMaster] getName] eq $bond_pad_master} {
            incr bond_pads
        } else {
            incr pads
        }
    }
    if {[$net getSigType] in {POWER GROUND}} {
        if {$bond_pads == 0} {
            error "supply net [$net getName] has no bond pad"
        }
        continue
    }
    if {$bond_pads != 1 || $pads != 1} {
        error "port [$bterm getName] reaches $pads pad pins and $bond_pads bond pads"
    }
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin on its bond pad"
    }
    # Signal ports are drawn on Metal5 over the bond pad, since signals keep to Metal1 to Metal5.
    # The bond pad's own metal joins the pin to its TopMetal2 opening.
    foreach bpin [$bterm getBPins] {
        set boxes [$bpin getBoxes]
        foreach box $boxes {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $port_layer {*}$rect
        }
    }
    $net setSpecial
}

# MACROS
# Each macro is found by its master and the name of its wrapper. A flat netlist keeps the
# hierarchy in the name, with the separator escaped.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($fp_macro_halo * $dbu)}]
foreach entry $fp_macros {
    lassign $entry name master x y orient
    set pattern [format {(^|[./])%s\\?[./]u_mem$} $name]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $name ($master): [llength $found] instances match"
    }
    set inst [lindex $found 0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM

    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo, [$core xMin]) / double($dbu)}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin]) / double($dbu)}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax]) / double($dbu)}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax]) / double($dbu)}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$inst getName]
}
cut_rows -halo_width_x $fp_macro_halo -halo_width_y $fp_macro_halo

# GAPS INSIDE A MACRO ROW
# The narrow gap between two macros of one row is no crossing: the columns at the rows' ends are.
# Metal2 to Metal4 are closed across each such gap, so that the router does not crowd into it
# and overflow at its mouth, as it did between u_bank_res_sum and u_bank_res_sq.
set placed_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend placed_macros $inst
    }
}
foreach left $placed_macros {
    set a [$left getBBox]
    foreach right $placed_macros {
        set b [$right getBBox]
        set gap [expr {[$b xMin] - [$a xMax]}]
        if {$gap <= 0 || $gap > 4 * $halo || [$a yMin] != [$b yMin] && [$a yMax] != [$b yMax]} {
            continue
        }
        set y0 [expr {max([$a yMin], [$b yMin])}]
        set y1 [expr {min([$a yMax], [$b yMax])}]
        foreach layer {Metal2 Metal3 Metal4} {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$a xMax] $y0 [$b xMin] $y1
        }
        puts "row gap closed between [$left getName] and [$right getName]"
    }
}

# CROSSING COLUMNS
foreach box $fp_columns {
    create_blockage -region $box -max_density $fp_column_density
}

# SAVE
report_design_area
write_db $run_dir/1_floorplan.odb
write_def $run_dir/1_floorplan.def
