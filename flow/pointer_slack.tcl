source [file join [file dirname [info script]] views_setup.tcl]

# Run by the open timer (sta) on the hand-off views: the slack of the sample FIFO's Gray pointer
# against its gate latency bound, func mode, slow corner, extracted wires.
foreach lib [corner_libs slow_1p08V_125C] {
    read_liberty $lib
}
read_verilog [view_path netlist]
link_design $design
read_spef [view_path spef slow_1p08V_125C]
read_sdc [view_path sdc func]
set_propagated_clock [all_clocks]

set pointer [get_cells {u_core.u_fe_capture.wr_ptr_gray*}]
set first_stage [get_cells {u_core.u_sample_fifo_rd.u_sync_wr_ptr.stage1_q*}]
if {[llength $pointer] == 0 || [llength $first_stage] == 0} {
    error "pointer: [llength $pointer] pointer and [llength $first_stage] synchronizer flops found"
}
set paths [find_timing_paths -from $pointer -to $first_stage -path_delay max -group_path_count 100 -sort_by_slack]
if {[llength $paths] == 0} {
    error "pointer: no timed path from the Gray pointer to the first synchronizer stage"
}
# The path objects are read before the report, which may free them.
set count [llength $paths]
set worst [expr {[[lindex $paths 0] slack] * 1e9}]
report_checks -from $pointer -to $first_stage -path_delay max -format full_clock_expanded
puts [format "pointer flight: %d paths, worst slack %.3f ns" $count $worst]
