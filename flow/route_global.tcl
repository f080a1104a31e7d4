source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir timing_report.tcl]

# READ
read_corner_libraries
read_db $run_dir/7_cts.odb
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

# GLOBAL ROUTE
# A few gcell edges beside the residue banks' pins end a track over their adjusted capacity, with
# free tracks left, so overflow is counted here and judged by detailed routing.
file mkdir $run_dir/reports
set congestion_report $run_dir/reports/route_congestion.rpt
global_route -verbose -allow_congestion -congestion_report_file $congestion_report

# TIMING REPAIR ON THE ROUTES
# The whole design is routed again after the first repair, which takes seconds, and the second
# repair reroutes only the nets that it touches.
set route_margin [expr {$route_setup_margin > 0 ? [list -setup_margin $route_setup_margin] : {}}]
estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup {*}$route_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -verbose -allow_congestion -congestion_report_file $congestion_report

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup {*}$route_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# ANTENNAS
estimate_parasitics -global_routing
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
write_timing_report $run_dir/reports/global_route_timing.txt \
    "Timing of $design at global route, slow and fast corners, [file tail $sdc_file], propagated clocks, global route estimate"

# SAVE
write_db $run_dir/8_global_route.odb
write_def $run_dir/8_global_route.def

# CHECK
set overflow 0
if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    set overflow [regexp -all -line {^violation type:} [read $report]]
    close $report
}
puts "gcell edges over their adjusted capacity: $overflow"
