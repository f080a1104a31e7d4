source [file join [file dirname [info script]] settings.tcl]

# SOURCE AND OUTPUT
# VIEW_DB names another database, for trying the views before the routed one exists.
set view_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$run_dir/final/$design.odb"}]
set views_dir $run_dir/views
set repo_dir [file dirname $flow_dir]

# CORNERS
# Liberty names of the cells, pads and SRAMs at each corner, and the factor on extracted
# capacitance. The SRAMs' fast view is at -55 C, the nearest the kit has. The kit's extraction
# rules hold the nominal model only, so the slow and fast corners take its capacitance times 1.12
# and 0.88, the spread of the kit's max and min rule sets, as sign-off does. Resistance stays
# nominal.
set view_corners {
    slow_1p08V_125C {cells slow_1p08V_125C pads slow_1p08V_3p0V_125C srams slow_1p08V_125C rc_scale 1.12}
    typ_1p20V_25C   {cells typ_1p20V_25C   pads typ_1p2V_3p3V_25C    srams typ_1p20V_25C   rc_scale 1.00}
    fast_1p32V_m40C {cells fast_1p32V_m40C pads fast_1p32V_3p6V_m40C srams fast_1p32V_m55C rc_scale 0.88}
}
set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

proc corner_libs {corner} {
    global view_corners kit sram_masters
    if {![dict exists $view_corners $corner]} {
        error "unknown corner '$corner', expected one of [dict keys $view_corners]"
    }
    set names [dict get $view_corners $corner]
    set libs [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $names cells].lib \
        $kit/sg13g2_io/lib/sg13g2_io_[dict get $names pads].lib]
    foreach master $sram_masters {
        lappend libs $kit/sg13g2_sram/lib/${master}_[dict get $names srams].lib
    }
    foreach lib $libs {
        if {![file exists $lib]} {
            error "missing Liberty $lib"
        }
    }
    return $libs
}

# MODES
# The constraint files of each mode, as sign-off reads them, from view_modes of the settings
proc mode_files {mode} {
    global view_modes repo_dir
    set files {}
    foreach name [dict get $view_modes $mode] {
        lappend files [file join $repo_dir constraints $name]
    }
    return $files
}

# Runs a constraint file command by command, leaving out set_driving_cell. Used for the timing
# models, whose arcs must start at the chip's pins rather than behind a board driver of one
# corner's library.
proc source_without_driving_cell {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set command ""
    set dropped 0
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        if {[regexp {^\s*set_driving_cell\M} $command]} {
            incr dropped
        } else {
            uplevel #0 $command
        }
        set command ""
    }
    if {[string trim $command] ne ""} {
        error "$path ends inside a command"
    }
    return $dropped
}

# Masters that are only drawn (bond pads, pad fillers and corners), which the netlist view leaves
# out like the netlists of the flow's stages
proc drawn_only_masters {} {
    global io_corner
    set names {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set name [$master getName]
            if {[string match {bondpad*} $name] || [string match {sg13g2_Filler*} $name] || $name eq $io_corner} {
                lappend names $name
            }
        }
    }
    return $names
}

# VIEW FILES
proc view_path {kind {name ""}} {
    global views_dir design
    switch -- $kind {
        gds     { return $views_dir/$design.gds }
        lef     { return $views_dir/$design.lef }
        netlist { return $views_dir/$design.v }
        lib     { return $views_dir/${design}_$name.lib }
        spef    { return $views_dir/${design}_$name.spef }
        sdc     { return $views_dir/${design}_$name.sdc }
    }
    error "unknown view kind $kind"
}
