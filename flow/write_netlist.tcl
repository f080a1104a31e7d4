source [file join [file dirname [info script]] settings.tcl]

# NETLIST of a stage, for equivalence and simulation. Supply pins and the cells that are
# only drawn (bond pads, pad fillers and corners) are left out.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_detail_place"}]
read_db $run_dir/$stage.odb
set drawn_only {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[string match {bondpad*} [$cell getName]] || [string match {sg13g2_Filler*} [$cell getName]] || [$cell getName] eq "sg13g2_Corner"} {
            lappend drawn_only [$cell getName]
        }
    }
}
write_verilog -remove_cells $drawn_only $run_dir/$stage.v
