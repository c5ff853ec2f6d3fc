# ============================================================================
# setup_kit.tcl : SS_eol and FF corners from the ASAP7 kit
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home /opt/orfs/flow
if {[info exists env(FLOW_HOME)]} {
    set flow_home $env(FLOW_HOME)
}
set options [dict create \
    -kit [file join $flow_home platforms asap7 lib NLDM] \
    -out [file join $root build kit]]
foreach {name value} $argv {
    if {![dict exists $options $name]} {
        puts stderr "usage: tclsh kit/setup_kit.tcl ?-kit NLDM_DIR? ?-out DIR?"
        exit 2
    }
    dict set options $name $value
}
set kit_dir [dict get $options -kit]
set out_dir [dict get $options -out]

# ============================================================================
# Corner definition
# ============================================================================

set flavours     {LVT SLVT}
set groups       {AO INVBUF OA SEQ SIMPLE}

# Cell delays grow by 1.06, written as 106 hundredths.
set delay_factor 106
set delay_places 2

# ============================================================================
# Liberty rewriting
# ============================================================================

proc read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    return [encoding convertfrom utf-8 $data]
}

proc write_text {path text} {
    set partial $path.partial
    set channel [open $partial wb]
    puts -nonewline $channel [encoding convertto utf-8 $text]
    close $channel
    file rename -force $partial $path
}

# Decimal arithmetic keeps the factor exact, with no binary rounding.
proc scale_number {text} {
    global delay_factor delay_places
    if {![regexp {^(-?)([0-9]*)(?:\.([0-9]*))?$} $text -> sign whole fraction]} {
        error "not a plain decimal number: '$text'"
    }
    set digits [string trimleft $whole$fraction 0]
    if {$digits eq ""} {
        return $text
    }
    set places [expr {[string length $fraction] + $delay_places}]
    set product [expr {$digits * $delay_factor}]
    if {[string length $product] <= $places} {
        set product [string repeat 0 [expr {$places + 1 - [string length $product]}]]$product
    }
    set integer [string range $product 0 end-$places]
    set decimals [string trimright [string range $product end-[expr {$places - 1}] end] 0]
    if {$decimals ne ""} {
        return $sign$integer.$decimals
    }
    return $sign$integer
}

proc scale_values_line {line} {
    if {![regexp {^(.*?)"([^"]*)"(.*)$} $line -> head body tail]} {
        return $line
    }
    set scaled {}
    foreach item [split $body ,] {
        lappend scaled [scale_number [string trim $item]]
    }
    return "$head\"[join $scaled {, }]\"$tail"
}

# The clock gates' clock-to-output arcs hold only when the enable or the
# test enable is high. The timer then passes no clock edge through a gate whose enable
# is tied or held at 1 by case analysis, and leaves its registers untimed,
# so the condition is blanked on those arcs, keeping the line count.
proc clock_gate_line {line state_name} {
    upvar 1 $state_name state
    if {[regexp {^\s*(timing|internal_power|leakage_power|pin)\s*\(} $line -> group]} {
        dict set state group $group
    }
    if {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
        dict set state group $type
    }
    if {[string match combinational* [dict get $state group]]
            && [regexp {^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $line -> indent]} {
        dict incr state blanked
        return $indent
    }
    return $line
}

# The kit writes each values block over several lines, closed by ");".
proc scale_library {text new_name} {
    set lines [split $text \n]
    set result [list]
    set table ""
    set in_values 0
    set tables 0
    set renamed 0
    set gates [dict create group none blanked 0]
    foreach line $lines {
        set line [clock_gate_line $line gates]
        if {[regexp {^(\s*library\s*\(\s*)([^\s)]+)(.*)$} $line -> head name tail]} {
            set line $head$new_name$tail
            incr renamed
        } elseif {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> kind]} {
            set table $kind
            incr tables
        } elseif {$table ne "" && [regexp {^\s*values\s*\(} $line]} {
            set in_values 1
        }
        if {$in_values} {
            set line [scale_values_line $line]
            if {[string match {*);*} $line]} {
                set in_values 0
                set table ""
            }
        }
        lappend result $line
    }
    if {$renamed != 1} {
        error "$new_name: $renamed library statements"
    }
    if {$tables == 0} {
        error "$new_name: no cell delay tables"
    }
    return [list [join $result \n] $tables [dict get $gates blanked]]
}

# The fast corner keeps the kit's delays and is renamed only
proc copy_library {text new_name} {
    set result [list]
    set renamed 0
    set gates [dict create group none blanked 0]
    foreach line [split $text \n] {
        set line [clock_gate_line $line gates]
        if {[regexp {^(\s*library\s*\(\s*)([^\s)]+)(.*)$} $line -> head name tail]} {
            set line $head$new_name$tail
            incr renamed
        }
        lappend result $line
    }
    if {$renamed != 1} {
        error "$new_name: $renamed library statements"
    }
    return [list [join $result \n] [dict get $gates blanked]]
}

proc kit_file {kit_dir group flavour corner} {
    set found [glob -nocomplain -directory $kit_dir \
        asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib.gz]
    if {[llength $found] != 1} {
        error "expected one $corner Liberty for $group $flavour in $kit_dir, found [llength $found]"
    }
    return [lindex $found 0]
}

set lib_dir [file join $out_dir lib]
file mkdir $lib_dir

foreach flavour $flavours {
    foreach group $groups {
        set source [kit_file $kit_dir $group $flavour SS]
        set new_name asap7sc7p5t_${group}_${flavour}_SS_eol
        lassign [scale_library [read_text $source] $new_name] text tables blanked
        write_text [file join $lib_dir $new_name.lib] $text
        puts [format "%-40s %5d delay tables, %2d gate conditions from %s" lib/$new_name.lib $tables $blanked [file tail $source]]
    }
}

# ============================================================================
# Fast corner for hold
# ============================================================================

foreach flavour $flavours {
    foreach group $groups {
        set source [kit_file $kit_dir $group $flavour FF]
        set new_name asap7sc7p5t_${group}_${flavour}_FF
        lassign [copy_library [read_text $source] $new_name] text blanked
        write_text [file join $lib_dir $new_name.lib] $text
        puts [format "%-40s %2d gate conditions from %s" lib/$new_name.lib $blanked [file tail $source]]
    }
}

# ============================================================================
# Derates and slew limits, sourced by the constraints (ps)
# ============================================================================

set derates {# ============================================================================
# derates.tcl : SS_eol derates and slew limits for every mode
# ============================================================================

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Clock buffers age more than data cells, so clock-path cells take 3% more
# late derate. It applies at the fast corner too, where it covers hold.
set_timing_derate -late  -clock -cell_delay 1.08

# The SRAM macros have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# slew limits
set_max_transition             150 [current_design]
set_max_transition -clock_path  80 [all_clocks]
}
write_text [file join $out_dir derates.tcl] $derates

# ============================================================================
# Clock routing layers, sourced by the layout scripts
# ============================================================================

set layers {# ============================================================================
# clock_layers.tcl : routing layers of the clock trunks
# ============================================================================

# Clock nets above the leaf level are routed on M5 to M7, where the lower
# resistance keeps clock slews, and so the aging of clock buffers, down.
set kit_clock_trunk_bottom_layer M5
set kit_clock_trunk_top_layer    M7
}
write_text [file join $out_dir clock_layers.tcl] $layers

# ============================================================================
# Check
# ============================================================================

set status [catch {exec [info nameofexecutable] [file join $root kit check_kit.tcl] -kit $kit_dir -out $out_dir >@ stdout 2>@ stderr}]
exit $status
