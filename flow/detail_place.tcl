source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_dir timing_report.tcl]

# READ
foreach lib $lib_files {
    read_liberty $lib
}
read_db $run_dir/5_scan_stitch.odb
read_sdc $sdc_file
set layers $routing_layer_min-$routing_layer_max
set_routing_layers -signal $layers -clock $layers

# ELECTRICAL REPAIR
# The limit is set on the design as well as in Liberty, so that the scan enable and reset
# nets, driven from pads, are split into buffer trees like every other net.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# After the stitch, which gave every flop a new scan input net.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
# Clocks are ideal. The placement estimate of the wires is used, with the derates of the SDC.
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_timing_report $run_dir/reports/place_timing.txt \
    "Placed timing of $design, slow corner, [file tail $sdc_file], ideal clocks, placement wire estimate"

# SAVE
write_db $run_dir/6_detail_place.odb
write_def $run_dir/6_detail_place.def
