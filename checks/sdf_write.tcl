proc fail {message} {
    puts "SDF WRITE FAIL: $message"
    exit 1
}

foreach name {SDF_NETLIST SDF_SPEF SDF_SDC SDF_CORNER SDF_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set netlist $::env(SDF_NETLIST)
set spef_file $::env(SDF_SPEF)
set sdc_files $::env(SDF_SDC)
set corner $::env(SDF_CORNER)
set sdf_file $::env(SDF_FILE)
foreach file [concat $netlist $spef_file $sdc_files] {
    if {![file isfile $file]} {
        fail "$file not found"
    }
}

# LIBERTY
# The cells are timed with the flow platform's Liberty, as sign-off times them, and the pads and
# memories with the kit's.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
    slow_1p08V_125C {set pads slow_1p08V_3p0V_125C; set memories slow_1p08V_125C}
    typ_1p20V_25C   {set pads typ_1p2V_3p3V_25C;    set memories typ_1p20V_25C}
    fast_1p32V_m40C {set pads fast_1p32V_3p6V_m40C; set memories fast_1p32V_m55C}
    default {fail "unknown corner $corner"}
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
if {[info exists ::env(SRAM_MASTERS)]} {
    set macros $::env(SRAM_MASTERS)
}
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$memories.lib
}

# NETLIST AND WIRES
read_verilog $netlist
link_design pfp_chip
read_spef $spef_file

# Only the pad nets outside the pad ring may go without extracted wires: ports and pad pins.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set section ""
set sections {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
        lappend sections $section
        if {$section eq "partially unannotated" && $count > 0} {
            fail "$count drivers with partly extracted wires in $spef_file"
        }
    } elseif {$section eq "unannotated" && [string trim $line] ne ""} {
        lappend missing [string trim $line]
    }
}
if {$sections ne {unannotated {partially unannotated}}} {
    fail "no parasitic annotation report for $spef_file"
}
set outside [lsearch -all -inline -not -regexp $missing {^[^/]+$|^u_pad_[^/]+/pad$}]
if {[llength $outside] > 0} {
    fail "[llength $outside] nets without extracted wires in $spef_file, such as [lrange $outside 0 4]"
}
puts "parasitics: [llength $missing] pad nets outside the ring without extracted wires, every other net extracted"

# CONSTRAINTS
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# TIMING
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# DELAYS
# Each entry holds the early and the late delay of the corner. The slow run reads the late column
# and the fast run the early one.
write_sdf -divider . -digits 4 $sdf_file
if {![file isfile $sdf_file] || [file size $sdf_file] == 0} {
    fail "no SDF written to $sdf_file"
}
puts "SDF WRITTEN: $corner [file size $sdf_file] bytes to $sdf_file"
