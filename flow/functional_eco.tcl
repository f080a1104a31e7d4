source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir timing_report.tcl]
source $::env(ECO_HOOKS)

# READ
# The released routed database, and the patched RTL's netlist in the scan form of that database
set start_db $::env(ECO_START_DB)
set new_netlist $::env(ECO_NETLIST)
read_corner_libraries $corner_views
read_db $start_db
source $wire_rc_script
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set layers $routing_layer_min-$routing_layer_max
set_routing_layers -signal $layers -clock $layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_max_fanout $max_fanout [current_design]
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $run_dir/reports $final_dir

# START STATE
proc plain_name {name} {
    return [string map {\\ {}} $name]
}
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[plain_name [$inst getName]]/[[$iterm getMTerm] getName] [$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port [$bterm getName]"
    }
    return [lsort $pins]
}
set start_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set start_nets [plain_name [$net getName]] [net_signature $net]
    }
}
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [plain_name [$inst getName]] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && [$master getType] eq "CORE"}]
}
set start_registers 0
foreach inst [$block getInsts] {
    incr start_registers [is_register $inst]
}
puts "start: [dict size $start_cells] cells, [dict size $start_nets] signal nets, $start_registers registers"

# NETLIST
# The bond pads are layout cells that no netlist holds, so they stand aside while the new netlist
# comes in and return to the same places and nets afterwards.
set bond_pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bond_pad_master} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }
    }
    lappend bond_pads [list [$inst getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] $pins]
    odb::dbInst_destroy $inst
}

eco_open_session
eco_take_netlist $new_netlist

foreach pad $bond_pads {
    lassign $pad name location orient status pins
    set inst [odb::dbInst_create $block [$db findMaster $bond_pad_master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [$block findNet $net]
    }
}

# CHANGE
# Registers come only with their scan and clock hook-up, which this stage does not make, and a
# register that goes would leave a gap in its chain: either stops it. The netlist step takes the
# fill cells out, and filler_placement puts them back after routing.
set added {}
set kept {}
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {[dict exists $start_cells $name]} {
        dict set kept $name 1
    } else {
        lappend added $name
        if {[is_register $inst]} {
            error "new register $name: it would need a scan chain place and a clock tree leaf"
        }
    }
}
set removed {}
dict for {name properties} $start_cells {
    set master [$db findMaster [lindex $properties 0]]
    if {![dict exists $kept $name] && [lindex $properties 0] ni $fill_cells} {
        lappend removed $name
        if {[$master isSequential]} {
            error "register $name is gone, which would cut its scan chain"
        }
    }
}
puts "netlist change: [llength $added] cells added, [llength $removed] removed"

# PLACEMENT AND GLOBAL ROUTE
# Cells of the released layout stay where they are. Only the new cells are placed, fill cells
# giving way where they need room, and only changed nets are routed.
foreach name [dict keys $kept] {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ni $fill_cells} {
        $inst setPlacementStatus LOCKED
    }
}
set global [eco_place_and_route]
puts "after placement and global route: $global"
global_route -end_incremental

# TIMING AT GLOBAL ROUTE
# The change is judged here, before detailed routing. A miss is mended at its cause in the patch
# or in this script, so the stage stops on one.
estimate_parasitics -global_routing
set setup_global [sta::worst_slack -max]
set hold_global [sta::worst_slack -min]
puts [format "global route: setup %.3f ns, hold %.3f ns" $setup_global $hold_global]
report_checks -path_delay max -group_path_count 3 -format end
if {$setup_global < 0 || $hold_global < 0 || [dict get $global overflow] > 0} {
    error "the change misses timing or overflows at global route: $global"
}

# DETAILED ROUTE
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max \
    -output_drc $run_dir/reports/eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach name [dict keys $kept] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# CHECKS
set antenna_count [check_antennas -report_file $run_dir/reports/eco_antennas.rpt]
drt::check_drc -output_file $run_dir/reports/eco_check_drc.rpt
check_routes $run_dir/reports/eco_check_drc.rpt $antenna_count

# SAVE
# The bond pads came back, and the netlist step rewired pad supply pins, as plain connections.
# Every pin on a supply net is marked special again, so that the DEF lists it with the grid's
# wiring as the start database does.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach iterm [$net getITerms] {
            $iterm setSpecial
        }
    }
}

# No register came or went, so the scan chains are those of the start.
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
file copy -force [file join [file dirname [file dirname $start_db]] scan_chains.txt] $run_dir/scan_chains.txt

# CHANGE REPORT
# Fill cells are counted apart, since they give way to new cells and fill the gaps afterwards.
proc is_fill {master} {
    global fill_cells
    return [expr {$master in $fill_cells}]
}
set counts [dict create logic_added 0 logic_removed 0 fill_added 0 fill_removed 0 resized 0 moved 0]
set now_cells {}
set resized_names {}
set added_names {}
set removed_names {}
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    set master [[$inst getMaster] getName]
    dict set now_cells $name 1
    if {![dict exists $start_cells $name]} {
        if {[is_fill $master]} {
            dict incr counts fill_added
        } else {
            dict incr counts logic_added
            lappend added_names "$name $master"
        }
        continue
    }
    lassign [dict get $start_cells $name] start_master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        dict incr counts moved
    }
    if {$master ne $start_master} {
        dict incr counts resized
        lappend resized_names "$name $start_master>$master"
    }
}
dict for {name properties} $start_cells {
    if {![dict exists $now_cells $name]} {
        if {[is_fill [lindex $properties 0]]} {
            dict incr counts fill_removed
        } else {
            dict incr counts logic_removed
            lappend removed_names "$name [lindex $properties 0]"
        }
    }
}
set nets_changed 0
set nets_new 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [plain_name [$net getName]]
    if {![dict exists $start_nets $name]} {
        incr nets_new
    } elseif {[dict get $start_nets $name] ne [net_signature $net]} {
        incr nets_changed
    }
}
set output [open $run_dir/reports/eco_changes.txt w]
puts $output "start database: $start_db"
foreach {title names} [list added $added_names removed $removed_names resized $resized_names] {
    foreach line [lsort $names] {
        puts $output "$title: $line"
    }
}
puts $output "new netlist: $new_netlist"
dict for {item count} $counts {
    puts $output [format "%-14s %6d" $item $count]
}
puts $output [format "%-14s %6d" nets_new $nets_new]
puts $output [format "%-14s %6d" nets_changed $nets_changed]
puts $output [format "global route: setup %.3f ns, hold %.3f ns" $setup_global $hold_global]
close $output
puts [exec cat $run_dir/reports/eco_changes.txt]

# TIMING AFTER ROUTING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
puts [format "routed: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
write_timing_report $run_dir/reports/final_timing.txt \
    "Timing of the ECO's routed $design, slow and fast corners, [file tail $sdc_file], propagated clocks, extracted wires"
