# ============================================================================
# check_kit.tcl : SS_eol and FF Liberty compared against the kit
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
        puts stderr "usage: tclsh kit/check_kit.tcl ?-kit NLDM_DIR? ?-out DIR?"
        exit 2
    }
    dict set options $name $value
}
set kit_dir [dict get $options -kit]
set out_dir [dict get $options -out]

set flavours  {LVT SLVT}
set groups    {AO INVBUF OA SEQ SIMPLE}
set fragments {derates.tcl clock_layers.tcl}

# ============================================================================
# Number and line parsing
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

# A number as {mantissa exponent}, value = mantissa * 10^exponent.
proc decimal {text} {
    if {![regexp {^([-+]?)([0-9]*)(?:\.([0-9]*))?(?:[eE]([-+]?[0-9]+))?$} $text -> sign whole fraction power]} {
        error "unreadable number '$text'"
    }
    if {$whole eq "" && $fraction eq ""} {
        error "unreadable number '$text'"
    }
    set mantissa [string trimleft $whole$fraction 0]
    if {$mantissa eq ""} {
        set mantissa 0
    }
    if {$sign eq "-"} {
        set mantissa [expr {-$mantissa}]
    }
    if {$power eq ""} {
        set power 0
    }
    set power [expr {[scan $power %d] - [string length $fraction]}]
    return [list $mantissa $power]
}

# True when new equals exactly factor hundredths of old
proc scaled_exactly {old new factor} {
    lassign [decimal $old] old_mantissa old_power
    lassign [decimal $new] new_mantissa new_power
    set new_power [expr {$new_power + 2}]
    set common [expr {min($old_power, $new_power)}]
    set left  [expr {$new_mantissa * 10 ** ($new_power - $common)}]
    set right [expr {$old_mantissa * $factor * 10 ** ($old_power - $common)}]
    return [expr {$left == $right}]
}

proc quoted_numbers {line} {
    set numbers {}
    foreach quoted [regexp -all -inline {"[^"]*"} $line] {
        foreach item [split [string trim $quoted \"] ,] {
            lappend numbers [string trim $item]
        }
    }
    return $numbers
}

proc cell_names {lines} {
    set names {}
    foreach line $lines {
        if {[regexp {^\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)} $line -> name]} {
            lappend names $name
        }
    }
    return $names
}

# ============================================================================
# One library
# ============================================================================

proc compare_library {kit_path out_path new_name factor} {
    set kit_lines [split [read_text $kit_path] \n]
    set out_lines [split [read_text $out_path] \n]

    set kit_cells [cell_names $kit_lines]
    set out_cells [cell_names $out_lines]
    if {![llength $kit_cells]} {
        error "no cells found in the kit file"
    }
    foreach cell $kit_cells {
        if {$cell ni $out_cells} {
            error "cell $cell is missing"
        }
    }
    if {[llength $out_cells] != [llength $kit_cells]} {
        error "[llength $out_cells] cells against [llength $kit_cells] in the kit"
    }
    if {[llength $kit_lines] != [llength $out_lines]} {
        error "[llength $out_lines] lines against [llength $kit_lines] in the kit"
    }

    set tables 0
    set numbers 0
    set libraries 0
    set blanked 0
    set kit_group none
    set state outside
    set number 0
    foreach kit_line $kit_lines out_line $out_lines {
        incr number
        if {[regexp {^\s*library\s*\(\s*([^\s)]+)\s*\)(.*)$} $kit_line -> old_name rest]} {
            incr libraries
            if {![regexp {^\s*library\s*\(\s*([^\s)]+)\s*\)(.*)$} $out_line -> written_name written_rest]
                    || $written_name ne $new_name || $written_rest ne $rest} {
                error "line $number: library statement is '$out_line', expected $new_name"
            }
            continue
        }
        if {[regexp {^\s*(timing|internal_power|leakage_power|pin)\s*\(} $kit_line -> group]} {
            set kit_group $group
        }
        if {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $kit_line -> type]} {
            set kit_group $type
        }
        if {[string match combinational* $kit_group]
                && [regexp {^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $kit_line -> indent]} {
            if {$out_line ne $indent} {
                error "line $number: the clock gate condition is not blanked"
            }
            incr blanked
            continue
        }
        switch -- $state {
            outside {
                if {[regexp {^\s*cell_(rise|fall)\s*\(} $kit_line]} {
                    set state table
                    incr tables
                }
            }
            table {
                if {[regexp {^\s*values\s*\(} $kit_line]} {
                    set state values
                } elseif {[regexp {^\s*\}} $kit_line]} {
                    error "line $number: delay table without values"
                }
            }
        }
        if {$state ne "values"} {
            if {$kit_line ne $out_line} {
                error "line $number differs outside a delay table"
            }
            continue
        }
        set old [quoted_numbers $kit_line]
        set new [quoted_numbers $out_line]
        if {[llength $old] != [llength $new]} {
            error "line $number: [llength $new] values against [llength $old] in the kit"
        }
        foreach old_value $old new_value $new {
            if {![scaled_exactly $old_value $new_value $factor]} {
                error "line $number: $new_value is not $factor % of $old_value"
            }
            incr numbers
        }
        if {[regsub -all {"[^"]*"} $kit_line {} ] ne [regsub -all {"[^"]*"} $out_line {}]} {
            error "line $number differs outside its values"
        }
        if {[string match {*);*} $kit_line]} {
            set state outside
        }
    }
    if {$libraries != 1} {
        error "$libraries library statements in the kit file"
    }
    if {$tables == 0 || $numbers == 0} {
        error "no delay tables found"
    }
    return [list [llength $kit_cells] $tables $numbers $blanked]
}

# ============================================================================
# All libraries
# ============================================================================

set failures 0
foreach {corner suffix factor} {SS SS_eol 106 FF FF 100} {
    foreach flavour $flavours {
        foreach group $groups {
            set new_name asap7sc7p5t_${group}_${flavour}_$suffix
            set out_path [file join $out_dir lib $new_name.lib]
            set found [glob -nocomplain -directory $kit_dir \
                asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib.gz]
            if {[catch {
                if {[llength $found] != 1} {
                    error "expected one kit file, found [llength $found]"
                }
                if {![file isfile $out_path]} {
                    error "missing"
                }
                set result [compare_library [lindex $found 0] $out_path $new_name $factor]
                lassign $result cells tables numbers blanked
                if {($group eq "SEQ") != ($blanked > 0)} {
                    error "$blanked clock gate conditions blanked"
                }
                set result
            } result]} {
                puts "FAIL lib/$new_name.lib: $result"
                incr failures
            } else {
                lassign $result cells tables numbers blanked
                puts [format "ok   %-40s %4d cells %5d delay tables %7d values at %3d %% %3d gate conditions" \
                    lib/$new_name.lib $cells $tables $numbers $factor $blanked]
            }
        }
    }
}

foreach fragment $fragments {
    set path [file join $out_dir $fragment]
    if {![file isfile $path] || [file size $path] == 0} {
        puts "FAIL $fragment: missing or empty"
        incr failures
    }
}

if {$failures} {
    puts "kit check FAILED: $failures problems in $out_dir"
    exit 1
}
puts "kit check passed: $out_dir"
