source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir timing_report.tcl]

# READ
read_corner_libraries
read_db $run_dir/8_global_route.odb
source $wire_rc_script
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layer_min-$routing_layer_max

# DETAILED ROUTE
file mkdir $run_dir/reports
detailed_route -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max \
    -output_drc $run_dir/reports/route_drc.rpt -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
set antenna_count [check_antennas -report_file $run_dir/reports/route_antennas.rpt]
drt::check_drc -output_file $run_dir/reports/route_check_drc.rpt
check_routes $run_dir/reports/route_check_drc.rpt $antenna_count

# SAVE
write_db $run_dir/9_detail_route.odb
write_def $run_dir/9_detail_route.def
