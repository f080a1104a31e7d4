source [file join [file dirname [info script]] settings.tcl]

# READ
read_lef $tech_lef
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $lib_files {
    read_liberty $lib
}
read_db $run_dir/1_floorplan.odb

# SCAN ENABLE
set db [ord::get_db]
set block [ord::get_db_block]
set enable_pad [$block findInst $scan_enable_pad]
if {$enable_pad eq "NULL"} {
    error "scan enable pad $scan_enable_pad not found"
}
set enable_net [[$enable_pad findITerm p2c] getNet]
if {$enable_net eq "NULL"} {
    error "$scan_enable_pad/p2c drives no net"
}

# FLOP SWAP
# The scan twins have two more pins, which swapMaster refuses, so each flop is made anew
# under its own name with the same connections. SCD stays open until the chains are stitched.
set twins [dict create]
foreach {plain scan} $scan_flops {
    set master [$db findMaster $scan]
    if {$master eq "NULL"} {
        error "scan flop $scan is not in the libraries"
    }
    dict set twins $plain $master
}

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    set name [$inst getName]
    if {![dict exists $twins $plain]} {
        continue
    }
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend links [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [dict get $twins $plain] $name]
    foreach {pin net} $links {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable_net
    incr swapped
}
global_connect

# CHECK
# Every flop of the kit's library that is not a scan flop must be gone.
set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master] && ![string match sg13g2_sdf* $master]} {
        puts "not swapped: [$inst getName] ($master)"
        incr left
    }
}
puts "scan swap: $swapped flops replaced, $left left"
if {$swapped == 0 || $left > 0} {
    error "scan swap incomplete"
}

# SAVE
report_design_area
write_db $run_dir/2_scan_swap.odb
write_def $run_dir/2_scan_swap.def
