source [file join [file dirname [info script]] views_setup.tcl]

# Run by openroad. The abstract is read with the kit's technology LEF, and its pins are compared
# with the ports of the hand-off netlist, linked against the kit's cell views.
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL: $message"
}

proc pass {message} {
    puts "PASS: $message"
}

foreach kind {lef netlist} {
    if {![file exists [view_path $kind]]} {
        error "missing [view_path $kind]"
    }
}

# READ
read_lef $tech_lef
foreach lef $lef_files {
    read_lef $lef
}
read_lef [view_path lef]
foreach lib [corner_libs slow_1p08V_125C] {
    read_liberty $lib
}
read_verilog [view_path netlist]
link_design $design

# ABSTRACT
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "[view_path lef] has no macro $design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {[$master getType] ne "BLOCK" || $width <= 0 || $height <= 0} {
    fail "abstract: class [$master getType], size $width by $height um"
} else {
    pass "abstract: class BLOCK, $width by $height um"
}

# PINS
# Every signal port has a pin with shapes inside the outline, and every supply has one too
set chip_ports {}
foreach port [[ord::get_db_block] getBTerms] {
    dict set chip_ports [$port getName] [$port getIoType]
}
set lef_ports {}
set supplies {}
set shapeless {}
foreach pin [$master getMTerms] {
    set name [$pin getName]
    if {[$pin getSigType] in {POWER GROUND}} {
        lappend supplies $name
    } else {
        dict set lef_ports $name [$pin getIoType]
    }
    set boxes 0
    foreach shape [$pin getMPins] {
        foreach box [$shape getGeometry] {
            if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
                fail "abstract: a shape of pin $name lies outside the outline"
            }
            incr boxes
        }
    }
    if {$boxes == 0} {
        lappend shapeless $name
    }
}
set missing {}
set extra {}
set turned {}
dict for {name direction} $chip_ports {
    if {![dict exists $lef_ports $name]} {
        lappend missing $name
    } elseif {[dict get $lef_ports $name] ne $direction} {
        lappend turned $name
    }
}
foreach name [dict keys $lef_ports] {
    if {![dict exists $chip_ports $name]} {
        lappend extra $name
    }
}
if {[dict size $chip_ports] == 0} {
    fail "netlist: no ports"
} elseif {[llength $missing] || [llength $extra] || [llength $turned]} {
    fail "abstract: pins missing {$missing}, extra {$extra}, other direction {$turned}"
} else {
    pass "abstract: [dict size $lef_ports] signal pins, as the netlist's ports"
}
if {[lsort $supplies] ne [lsort {IOVDD IOVSS VDD VSS}]} {
    fail "abstract: supply pins {$supplies}, expected IOVDD IOVSS VDD VSS"
} else {
    pass "abstract: supply pins {$supplies}"
}
if {[llength $shapeless] > 0} {
    fail "abstract: pins without shapes {$shapeless}"
}

# BLOCKAGES
set blocked {}
foreach box [$master getObstructions] {
    dict set blocked [[$box getTechLayer] getName] 1
}
if {[dict size $blocked] == 0} {
    fail "abstract: no blockage"
} else {
    pass "abstract: blockages on [dict keys $blocked]"
}

if {$failures > 0} {
    error "$failures abstract checks failed"
}
puts "ABSTRACT CHECKED"
