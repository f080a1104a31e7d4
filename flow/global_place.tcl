source [file join [file dirname [info script]] settings.tcl]

# READ
foreach lib $lib_files {
    read_liberty $lib
}
read_db $run_dir/3_pdn.odb
read_sdc $sdc_file
set layers $routing_layer_min-$routing_layer_max
set_routing_layers -signal $layers -clock $layers

# KEPT CELLS
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
    foreach pattern $kept_cells {
        if {[regexp $pattern [$inst getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "kept cells: $kept"

# SYNTHESIS BUFFERS
# Buffers chosen by synthesis before any cell had a place are taken out by name. An empty list
# is never passed, since remove_buffers with no argument strips every buffer.
set synthesis_buffers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
        && [regexp {^_\d+_$} [$inst getName]]} {
        lappend synthesis_buffers [$inst getName]
    }
}
puts "synthesis buffers: [llength $synthesis_buffers]"
if {[llength $synthesis_buffers] > 0} {
    remove_buffers {*}$synthesis_buffers
}

# GLOBAL PLACEMENT
# Timing-driven, with ideal clocks. The scan inputs are still open, and are stitched from
# these places.
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SAVE
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $run_dir/4_global_place.odb
write_def $run_dir/4_global_place.def
