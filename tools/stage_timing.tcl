# ============================================================================
# stage_timing.tcl : functional setup slack of a saved stage
# ============================================================================

# Run by laypnr from the project root. The environment gives the stage's
# database (STAGE_DB), whether its clock tree is built (STAGE_CTS) and the
# figures file to write (STAGE_OUT).
foreach name {STAGE_DB STAGE_CTS STAGE_OUT} {
    if {![info exists ::env($name)]} {
        puts "stage_timing: $name is not set"
        exit 1
    }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set macros   {fakeram_256x64 fakeram_256x128 fakeram7_2048x39}

# ============================================================================
# Libraries and design
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
set libraries [lsort [glob -nocomplain build/kit/lib/*_SS_eol.lib]]
if {[llength $libraries] != 10} {
    puts "stage_timing: expected 10 SS_eol libraries, found [llength $libraries]"
    exit 1
}
foreach library $libraries {
    read_liberty $library
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(STAGE_DB)

# ============================================================================
# Constraints of the functional sign-off mode
# ============================================================================

if {$::env(STAGE_CTS)} {
    set ::clock_tree_built 1
}
read_sdc constraints/bfer_func.sdc
if {$::env(STAGE_CTS)} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
estimate_parasitics -placement

# ============================================================================
# Figures
# ============================================================================

set out [open $::env(STAGE_OUT) w]
foreach clock {core_clk axi_clk} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -to [get_clocks $clock]]
    if {[llength $paths] == 0} {
        puts "stage_timing: no path ends at $clock"
        exit 1
    }
    set slack [get_property [lindex $paths 0] slack]
    puts $out [format "setup_wns_%s_ps %.1f" $clock $slack]
}
puts $out [format "setup_tns_ps %.1f" [total_negative_slack -max]]
close $out

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > [file rootname $::env(STAGE_OUT)].ends
report_checks -path_delay max -group_path_count 5 > [file rootname $::env(STAGE_OUT)].paths
