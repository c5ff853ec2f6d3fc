# ============================================================================
# synth.tcl : gatesyn synthesis of bfer on the SS_eol kit
# ============================================================================

if {[llength $argv] < 2} {
    error "usage, from the project root: gatesyn tools/synth.tcl OUT_DIR SOURCES.."
}
set sources [lassign $argv out_dir]
file mkdir $out_dir

set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
}
set kit_dir [file normalize build/kit]
set macros  {fakeram_256x64 fakeram_256x128 fakeram7_2048x39}

set_thread_count 4

# ============================================================================
# Libraries
# ============================================================================

# LVT is the base flavour and is read first. The macros come last, because
# the first library sets the units (ps, fF).
foreach flavour {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty $kit_dir/lib/asap7sc7p5t_${group}_${flavour}_SS_eol.lib
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# ============================================================================
# Cells
# ============================================================================

# Every flop must have a scan twin, because layout swaps DFFHQN for SDFH.
# Falling-edge, set-reset and Q-output flops have none. Latches are barred,
# since the scan scripts place the only ones (lockups).
set barred_by_platform {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set barred_flops       {DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set clock_gate         ICGx1_ASAP7_75t_L

set_dont_use [concat $barred_by_platform $barred_flops]

# The platform bars every ICG, but inferred clock gates need one.
unset_dont_use $clock_gate

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ============================================================================
# Design
# ============================================================================

read_rtl -top bfer {*}$sources

# Registers keep their names and polarity, so that the layout scripts, the
# sign-off RTL check and eqcheck find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Inferred gates have their SE pin tied low. The scan swap in layout must
# connect it to scan_en, or the registers behind them will not shift.
# Registers loaded by a ready input keep their multiplexer, because the
# ready arrives late and a gate's enable must settle before the clock
# reaches the gate, ahead of its registers.
set ready_loaded {
    u_lanes.*
    u_disposition.disp_*
    u_disposition.output_epoch*
    u_axi_slave.s_axi_b*
    u_axi_slave.s_axi_r*
}

# The header input registers sit beside their pins along the whole west
# edge, so a gate of theirs would drive a leaf over 200 um long and break
# the 80 ps clock slew limit. They keep their multiplexer too.
set edge_spread {
    u_ingress.header_*
}
set_clock_gating -cells $clock_gate -except [concat $ready_loaded $edge_spread]

# The SDC sources /opt/signoff/sdc.tcl and the kit's derates.
read_sdc -read_dir /opt/signoff -read_dir $kit_dir constraints/bfer.sdc

# Clock gates that the RTL instantiates stay, even where always enabled.
foreach cell [all_registers -cells] {
    set is_register([get_full_name $cell]) 1
}
set instantiated_gates {}
foreach cell [get_cells -hierarchical *] {
    if {![info exists is_register([get_full_name $cell])] && [string match ICG* [get_property $cell ref_name]]} {
        lappend instantiated_gates $cell
    }
}
if {[llength $instantiated_gates]} {
    set_dont_touch $instantiated_gates
}

# ============================================================================
# Synthesis
# ============================================================================

# The stages and hints guide eqcheck, and fit only this run's netlist.
synthesize -effort high -stages $out_dir/hints
write_hints $out_dir/hints

write_netlist $out_dir/bfer.v

# ============================================================================
# Reports
# ============================================================================

report_results               > $out_dir/results.txt
report_estimate              > $out_dir/estimate.txt
report_cell_usage -flat      > $out_dir/cell_usage.txt
report_checks -path_count 10 > $out_dir/checks.txt
report_self_check            > $out_dir/self_check.txt
foreach clock {core_clk axi_clk} {
    report_checks -to [get_clocks $clock] -path_count 5 > $out_dir/checks_$clock.txt
}

# Cell count by library group and flavour
set groups {}
foreach library [get_libs *] {
    set name [get_name $library]
    if {[regexp {^asap7sc7p5t_([A-Z]+)_([A-Z]+)_SS_eol$} $name -> group flavour]} {
        foreach cell [get_lib_cells $name/*] {
            dict set groups [get_name $cell] [list $group $flavour]
        }
    }
}
set count [dict create]
set total 0
set registers 0
set gates 0
set macro_count 0
set slvt 0
foreach cell [get_cells *] {
    set type [get_property $cell ref_name]
    if {[string match fakeram* $type]} {
        incr macro_count
        continue
    }
    if {![dict exists $groups $type]} {
        error "cell type $type is in no SS_eol library"
    }
    lassign [dict get $groups $type] group flavour
    dict incr count "$group $flavour"
    incr total
    if {[string match DFF* $type]} {
        incr registers
    }
    if {[string match ICG* $type]} {
        incr gates
    }
    if {$flavour eq "SLVT"} {
        incr slvt
    }
}
set report [open $out_dir/cell_count.txt w]
puts $report [format "%-16s %8s" class cells]
foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach flavour {LVT SLVT} {
        set cells 0
        if {[dict exists $count "$group $flavour"]} {
            set cells [dict get $count "$group $flavour"]
        }
        puts $report [format "%-16s %8d" "$group $flavour" $cells]
    }
}
puts $report [format "%-16s %8d" "standard cells" $total]
puts $report [format "%-16s %8d" "registers" $registers]
puts $report [format "%-16s %8d" "clock gates" $gates]
puts $report [format "%-16s %8d" "macros" $macro_count]
puts $report [format "%-16s %8.1f%%" "SLVT share" [expr {$total ? 100.0 * $slvt / $total : 0}]]
close $report
