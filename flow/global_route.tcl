source [file join [file dirname [info script]] settings.tcl]

# READ
foreach lib $lib_files {
    read_liberty $lib
}
read_db $run_dir/6_detail_place.odb
read_sdc $sdc_file
set layers $routing_layer_min-$routing_layer_max
set_routing_layers -signal $layers -clock $layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# For the congestion map only. The clock trees are still to come, so this route is redone later.
# The router writes its congestion report only where edges overflow.
file mkdir $run_dir/reports
set congestion_report $run_dir/reports/congestion.rpt
file delete $congestion_report
global_route -allow_congestion -verbose -guide_file $run_dir/6_congestion.guide \
    -congestion_report_file $congestion_report

# TIMING ON THE ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# SAVE
write_db $run_dir/6_congestion.odb
write_def $run_dir/6_congestion.def

# CHECK
# No overflow anywhere, and the crossing columns within their adjusted tracks
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    error "global route overflows, see $congestion_report"
}
exec python3 $flow_dir/column_crossings.py --guides $run_dir/6_congestion.guide \
    --json $run_dir/floorplan.json --settings $flow_dir/settings.tcl \
    --report $run_dir/reports/column_crossings.txt >@ stdout
