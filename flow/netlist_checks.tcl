source [file join [file dirname [info script]] settings.tcl]

# CONSTRAINT CHECKS
# The netlist of a stage with the flow's SDC. Under --no-guess a name that matches nothing
# stops the run; every register must be clocked and every endpoint constrained.
foreach lib $lib_files {
    read_liberty $lib
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_detail_place"}]
read_verilog $run_dir/$stage.v
link_design $design
read_sdc $sdc_file
check_setup -verbose -unconstrained_endpoints
check_run -last {clocked timed}
