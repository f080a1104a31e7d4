source [file join [file dirname [info script]] settings.tcl]

# Run by openroad with QT_QPA_PLATFORM=offscreen, since the stages' tool draws no pictures.
# PICTURE_CONGESTION=1 adds the congestion map.
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "6_detail_place"}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]

# READ
read_lef $tech_lef
foreach lef $lef_files {
    read_lef $lef
}
read_def $run_dir/$stage.def

# PLACED CHIP
# The supply nets are hidden, or the grid covers the cells.
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $run_dir/placed.png

# CONGESTION
# The heat map needs routes of openroad's own router, so the placement is routed again here
# with the flow's layers and adjustments. Its overflow figures are not the flow's.
if {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION)} {
    set_routing_layers -signal $routing_layer_min-$routing_layer_max
    foreach {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    gui::set_heatmap Routing ShowLegend 1
    save_image -width $width -display_option [list "Heat Maps/Routing Congestion" true] \
        $run_dir/congestion.png
}
