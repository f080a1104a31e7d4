# gatesyn script: pfp_chip from RTL to a mapped netlist
# argv: TOP FILELIST SDC OUTDIR THREADS

lassign $argv top filelist sdc outdir threads
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The SRAM masters of the release being built, the 512-word ones unless the make rule names others
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
if {[info exists ::env(SRAM_MASTERS)]} {
    set macros $::env(SRAM_MASTERS)
}

# LIBRARIES (slow corner; macros last, the first file sets the units)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io_notracks.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Pads only where the RTL places them; fill, decap and antenna cells belong to layout.
# Scan flops come in after the floorplan, and clock gates only where the RTL instantiates one.
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp
    sg13g2_sighold sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1
    sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn_* sg13g2_einvn_*}

# REGISTERS
# Registers keep their RTL names and are never merged, so that the netlist pairs with the RTL.
set_register_policy keep
set_keep_registers
set_thread_count $threads

# DESIGN
set files [split [string trim [read [open $filelist]]] "\n"]
read_rtl -top $top {*}$files
link_design $top
read_sdc -read_dir [file dirname $sdc] $sdc
set_layout_estimate -no_port_buffers

synthesize -effort medium -goal speed -stages $outdir/stages
write_netlist $outdir/$top.v
write_hints $outdir/hints

# REPORTS
report_results
report_design_area
report_cell_usage -flat
report_checks -path_count 20 -format end
report_checks -path_count 5
