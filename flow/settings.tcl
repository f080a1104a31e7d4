# DESIGN AND RUN FOLDER
set design pfp_chip
set flow_dir [file dirname [file normalize [info script]]]
set run_dir [expr {[info exists ::env(RUN_DIR)] ? $::env(RUN_DIR) : "build/$design"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$run_dir/synth/$design.v"}]
file mkdir $run_dir

# KIT VIEWS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}
# The long-burst derivative names its 1,024-word masters here.
if {[info exists ::env(SRAM_MASTERS)]} {
    set sram_masters $::env(SRAM_MASTERS)
}
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
# The kit ships the bond pad's GDS and LEF only with the ORFS platform.
set bond_pad_master bondpad_70x70
set bond_pad_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/$bond_pad_master.lef
set lef_files [list $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_io/lef/sg13g2_io.lef $bond_pad_lef]
set lib_files [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $sram_masters {
    lappend lef_files $kit/sg13g2_sram/lef/$master.lef
    lappend lib_files $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# FLOORPLAN
# The outline, core size and macro rows of flow/floorplan.py
set floorplan_outline release
set core_site CoreSite
set io_site sg13g2_ioSite
set io_corner_site sg13g2_cornerSite
set io_corner sg13g2_Corner
set io_fillers {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# Tracks on the cells' own grid (0.48 across, 0.42 up) on Metal1 to Metal5, which the kit's
# own pitches miss.
set track_pitch_x 0.48
set track_pitch_y 0.42

# POWER GRID
# The grid is sized for 150 mW of core power at 1.2 V (125 mA a net), nearly three times the
# 55 mW that the workload's busy stretch draws in the core of the routed chip at the typical
# corner, because the grid is fixed before the clock tree and routing. At 1.25 times the budget,
# 156 mA a net, every strap, via and pad connection stays under 70% of the kit's DC limit
# (TopMetal1 10.5 mA/um, TopMetal2 11.2 mA/um, Metal5 1.4 mA/um, TopVia2 7 mA a cut).
# Ring: half the current along one side, 78 mA, needs 7.4 um of TopMetal1 or 7.0 um of
# TopMetal2. 12 um also keeps the ring's static drop low.
# TopMetal2 lines over 5 um wide that run side by side for over 50 um must stand 5 um apart,
# which sets the spacing of the two rings.
set ring_width 12.0
set ring_spacing 5.0
set ring_core_offset 4.0
# Each core supply pad carries a sixth of the current, 26 mA, which needs 2.5 um. At 20 um the
# strap's own drop is under 2 mV.
set pad_strap_width_um 20.0
# Core straps: 18 of each net cross a 1.8 mm core and are fed at both ends, so one end carries
# 156 / 18 / 2 = 4.3 mA and needs 0.4 um. The width is set by static drop instead, and stays
# under 5 um to keep TopMetal2 out of its wide-line spacing. The drop is 0.5% at 55 mW, so the
# 150 mW budget stays within the 1.6% limit.
set strap_width 4.5
set strap_pitch 100.0
set strap_offset 25.0
# Metal5 over the macros crosses their Metal4 supply pins. A pair every 40 um puts a VDD strap
# across the 47 um VDD! strip of a macro in either orientation. A two-port bank at 120 MHz
# draws about 9 mA (45 pJ a port and cycle), 11 mA at 1.25 times. Fed from about seven
# TopMetal1 crossings, one strap carries near 1.6 mA, which needs 1.2 um.
set macro_strap_width 2.4
set macro_strap_pitch 40.0
set macro_strap_offset 6.0
# Rails reach TopMetal1 through stacks two cuts wide, so each strap pair takes about 4 of the
# 208 vertical Metal2 and Metal4 tracks in its 100 um.
set rail_via_columns 2

# CONSTRAINTS AND WIRES
set sdc_file [file join [file dirname $flow_dir] constraints flow.sdc]
# The constraint files of each sign-off mode, for the hand-off views
set view_modes {
    func  {common.sdc functional.sdc gate_latency.sdc outputs.sdc func.sdc}
    shift {common.sdc shift.sdc}
    bist  {common.sdc bist.sdc outputs.sdc}
}
# Kept cells of the RTL, which placement and repair must neither size nor remove
set kept_cells {
    {u_core\\?[./]u_scan_tap\d\\?[./]u_buf$}
    {u_core\\?[./]u_clock_reset\\?[./]u_\w+_mux\\?[./]u_mux$}
    {u_core\\?[./]\S+\\?[./]u_icg$}
}
# The kit's Liberty fanout limit, which repair applies to the scan enable and reset trees too
set max_fanout 8

# PAD-SIDE OUTPUT CELLS
# The cell that drives an output pad's c2p pin (37 fF) stands at the nearest free site to it, over
# a net that repair leaves alone. A pad behind logic gets this buffer, a pad behind a flop the flop
# itself at its strongest size.
set output_pad_pattern sg13g2_IOPadOut*
set pad_buffer sg13g2_buf_4
set pad_flop_upsize {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
# rec_clk keeps the forward buffer of the clock tree stage, timed as a pair with its divider.
set pad_side_skip {u_pad_rec_clk}
# The SPI target's cells are placed in this square at the north-east corner of the core, behind
# the SPI pads, and free of the macro rows.
set spi_bay_cells {^u_core\\?[./]u_spi_target\\?[./]}
set spi_bay_width 300.0
set spi_bay_height 300.0

# PLACEMENT
set place_density 0.62
set place_seed 1
# Setup slack aimed for by repair at placement. The clock tree and routed wires still cost time.
set place_setup_margin 0.10
# Constant SRAM pins that share one tie cell, 1 for a tie cell each
set tie_pins_per_cell 1

# SCAN
set scan_chain_count 8
set scan_flops {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_pad u_pad_scan_en
set scan_in_pad u_pad_fe_env_%d
set scan_tap_pattern {u_core\\?[./]u_scan_tap%d\\?[./]}
set lockup_latch sg13g2_dllrq_1
set scan_chain_file $run_dir/scan_chains.txt

# TIMING CORNERS
# From the clock tree on, the slow and fast corners are timed and repaired together. The pads and
# SRAMs name their corners a little differently from the cells.
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
proc read_corner_libraries {{views_by_corner {}}} {
    global kit sram_masters corner_views
    if {$views_by_corner eq ""} {
        set views_by_corner $corner_views
    }
    define_corners {*}[dict keys $views_by_corner]
    dict for {corner views} $views_by_corner {
        lassign $views cells pads memories
        read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
        read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
        foreach master $sram_masters {
            read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$memories.lib
        }
    }
}
# Wire estimates correlated by the kit's flow, and the extraction rules that sign-off uses
set wire_rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# The rules are nominal. Sign-off scales their capacitance by the spread of the kit's other rule
# sets, and the flow's own extraction does the same.
set extraction_scale {slow 1.12 fast 0.88}

# CLOCK TREE
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
# Leaves drive at most the Liberty fanout limit, which holds on clock nets too.
set clock_cluster_size $max_fanout
set clock_cluster_diameter 100
set clock_max_skew 0.15
# A trunk of the clock tree drawn from the floorplan, as cells {name parent x y master} placed at
# expressions of the floorplan's anchors, and the register regions {name box parent} that hang on
# it (empty: the tree builder makes the whole tree)
set clock_trunk {}
set clock_regions {}
set clock_trunk_reach 600.0
set clock_tap_buffer sg13g2_buf_16
set clock_region_min_sinks 16
# Cells of the builder's trees below the trunk's taps
set clock_region_buffers $clock_buffers
set clock_region_root_buffer $clock_root_buffer
# Under a trunk, SRAM clock groups are timed and moved until within this, for so many trials, and
# the ECO stage moves a group whose extracted lead is off by more than sram_clock_move.
set sram_clock_tolerance 0.10
set sram_clock_trials 8
set sram_clock_move 0.15
# Copies of the RTL's clock gates at the leaves of the tree, with up to this many flops each
set clock_gate_copies 0
set clock_gate_group 6
# Under a clock trunk, a copy's flops lie within this many um, along x and y together
set clock_gate_span 120.0
# SRAM clock pins hang from the tree this much ahead of the registers around them, which pays
# most of the SRAMs' input hold (0.85 to 1.03 ns at the slow corner) and lengthens the read path
# into the output register by as much.
set sram_clock_pins {^[AB]_(BIST_)?CLK$}
set sram_clock_lead 0.7
# Pins that lead by an amount of their own, as pairs of a pin pattern and its lead
set sram_clock_groups {}
# Registers within this distance of a macro's outline set the arrival that its clock leads.
set sram_neighbourhood 150.0
# Cells of the hand-scheduled clock pins, the inverter for falling-edge flops, and the driver of
# the forwarded rec_clk
set schedule_buffer sg13g2_buf_8
set schedule_inverter sg13g2_inv_8
set forward_buffer sg13g2_buf_8
# Record port groups: the divider flop and the two halves of the data flops. Sign-off allows their
# port paths 0.5 ns from the mean clk arrival at each corner. The clock tree stage aims within
# 0.1 ns at the slow corner, and the ECO stage moves a group that the extracted wires put more than
# 0.2 ns off at any corner, and fails at 0.4 ns, which leaves room for sign-off's own extraction.
set record_groups {record_divider record_data_0 record_data_1}
set record_clock_tolerance 0.10
set record_clock_trials 5
set record_clock_move 0.20
set record_clock_limit 0.40
# The spi_miso flop leads the mean clk arrival by this much in bist mode, halfway between port
# skew (0.5 ns) and the pad path's own limit (the flop may come no later than the mean).
set spi_miso_lead 0.25
# Test clock muxes whose clk input is moved so that the registers behind them meet the mean clk
# arrival in test mode, when they come out later than this
set test_clock_muxes {}
set test_clock_tolerance 0.15
# Moving a scheduling cell's source is priced at 0.2 ns a millimetre of input wire, and a
# millimetre counts as a 0.2 ns miss, so that near nets are taken first.
set schedule_wire_delay 0.2
set schedule_distance_cost 0.2
# A scheduling cell fed from further than this gets repeaters every so far (0: none)
set schedule_repeater_reach 0
# The ECO stage also checks the record port at the typical corner, with nominal wires.
set typical_view {typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}}

# TIMING REPAIR
set cts_setup_margin 0.05
# Setup slack aimed for by repair on the global routes (0: none)
set route_setup_margin 0
# Limits kept in hand on global routes, for the extracted wires at the slow corner (12% more
# capacitance than the nominal rules)
set repair_slew_margin 10
set repair_cap_margin 15
# IHP SRAM inputs need a hold margin of 0.1 ns, and the fast corner the same.
set hold_margin 0.10
# The ECO repairs setup down to this margin. Run 003's sign-off read spi_miso in bist mode at
# -0.049 ns where the flow's own extraction still read it positive.
set eco_setup_margin 0.15

# ROUTING
# Metal1 holds the rails and the cells' pins, so signals start on Metal2.
set routing_layer_min Metal2
set routing_layer_max Metal5
# Capacity held back by the global router on each layer. Metal2 and Metal3 lose the most to
# pin access and vias under the cells. Metal5 keeps more than Metal4, since it carries the grid
# over the macro strips and is the only layer that crosses them. At 0.50 on Metal3, three
# gcell edges above u_edge1's pin edge were one track over, with free tracks beneath. At 0.15
# on Metal4, two edges at u_bank_res_sq's pin edge were one track over once the core was sized
# from the measured growth.
set routing_adjustments {
    Metal2 0.60
    Metal3 0.45
    Metal4 0.10
    Metal5 0.15
}
# Diodes repair antennas with some margin below the kit's ratios, since later reroutes lengthen wires.
set antenna_diode sg13g2_antennanp
set antenna_margin 30
# Plain fill only: the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set final_dir $run_dir/final

# GRADE
# A speed grade of the same chip replaces some of the settings above from a file of its own.
if {[info exists ::env(FLOW_OVERRIDES)]} {
    source $::env(FLOW_OVERRIDES)
}
