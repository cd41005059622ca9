set kit $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set db $::env(CHECK_DB)
set corner $::env(VIEW_CORNER)
set setup_tolerance $::env(VIEWS_SETUP_TOLERANCE)
set output_tolerance $::env(VIEWS_OUTPUT_TOLERANCE)
set spef $views/lacewing_$corner.spef
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    set spef $::env(CHECK_SPEF)
}

# Misses at a port listed in signoff/pending as check_views.NAME.PORT, NAME
# being this configuration's, are reported as open.
source scripts/pending.tcl
set pending [pending_items check_views]

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

proc finish {} {
    global failures corner
    if {[llength $failures]} {
        puts "check_views $corner: FAIL ([llength $failures] failed)"
        exit 1
    }
    puts "check_views $corner: PASS"
    exit 0
}

# PORTS
# A few ports of each interface with the clock that their arcs must name.
set ports {
    rd_axi_arready aclk
    rd_axi_rvalid aclk
    rd_axi_rdata[0] aclk
    rd_axi_rdata[255] aclk
    rd_axi_rresp[1] aclk
    rd_axi_arvalid aclk
    rd_axi_araddr[6] aclk
    rd_axi_araddr[39] aclk
    rd_axi_rready aclk
    wr_axi_awready aclk
    wr_axi_wready aclk
    wr_axi_bvalid aclk
    wr_axi_bresp[0] aclk
    wr_axi_awvalid aclk
    wr_axi_awaddr[5] aclk
    wr_axi_awlen[3] aclk
    wr_axi_wvalid aclk
    wr_axi_wdata[0] aclk
    wr_axi_wdata[255] aclk
    wr_axi_wstrb[31] aclk
    wr_axi_wlast aclk
    wr_axi_bready aclk
    apb_psel pclk
    apb_penable pclk
    apb_pwrite pclk
    apb_paddr[2] pclk
    apb_pwdata[31] pclk
    apb_pready pclk
    apb_pslverr pclk
    apb_prdata[0] pclk
    apb_prdata[31] pclk
    irq aclk
}

# MODEL
# The Liberty file is read as text, one statement a line as write_timing_model
# writes it, so that an arc is taken exactly as a top would read it. A line
# that is none of group, attribute or closing brace fails the check.
proc read_model {file} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set library ""
    set pins {}
    set stack {}
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line - group name]} {
            lappend stack [list $group $name]
            if {$group eq "library" && [llength $stack] == 1} {
                set library $name
            } elseif {$group eq "pin"} {
                set pin $name
                dict set pins $pin capacitance ""
                dict set pins $pin arcs {}
            } elseif {$group eq "timing"} {
                set arc [dict create related_pin "" timing_type "" tables {}]
            }
            continue
        }
        if {$line eq "\}"} {
            if {![llength $stack]} {
                error "$file line $number: closing brace without a group"
            }
            if {[lindex $stack end 0] eq "timing" && [info exists pin]} {
                dict with pins $pin {
                    lappend arcs $arc
                }
            }
            set stack [lrange $stack 0 end-1]
            continue
        }
        if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line - name value]} {
            set group [lindex $stack end 0]
            if {$group eq "timing" && $name in {related_pin timing_type}} {
                dict set arc $name $value
            } elseif {$group eq "pin" && $name eq "capacitance"} {
                dict set pins $pin capacitance $value
            }
            continue
        }
        if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line - name values]} {
            if {[lindex $stack end-1 0] eq "timing" && $name in {index_1 values}} {
                set numbers [string map {\" "" , " "} $values]
                foreach value $numbers {
                    if {![string is double -strict $value]} {
                        error "$file line $number: '$value' in $name is not a number"
                    }
                }
                dict set arc tables [lindex $stack end 0] $name $numbers
            }
            continue
        }
        error "$file line $number: cannot read '$line'"
    }
    if {[llength $stack]} {
        error "$file: [llength $stack] groups not closed"
    }
    return [list $library $pins]
}

set model_file $views/lacewing_$corner.lib
if {![file exists $model_file]} {
    fail "no model $model_file"
    finish
}
if {[catch {read_model $model_file} model]} {
    fail $model
    finish
}
lassign $model library model_pins
if {$library ne "lacewing_$corner"} {
    fail "$model_file holds library '$library', not lacewing_$corner"
}

# The model's arcs of one type from one clock.
proc model_arcs {port type clock} {
    global model_pins
    if {![dict exists $model_pins $port]} {
        return {}
    }
    set found {}
    foreach arc [dict get $model_pins $port arcs] {
        if {[dict get $arc timing_type] eq $type && [dict get $arc related_pin] eq $clock} {
            lappend found $arc
        }
    }
    return $found
}

# A table of one load axis at one load, linear between its points and beyond
# its ends, as OpenSTA reads it.
proc table_at {table load} {
    set index [dict get $table index_1]
    set values [dict get $table values]
    if {[llength $index] < 2 || [llength $index] != [llength $values]} {
        error "table of [llength $index] loads and [llength $values] values"
    }
    set last [expr {[llength $index] - 2}]
    for {set point 0} {$point < $last} {incr point} {
        if {$load <= [lindex $index $point+1]} {
            break
        }
    }
    set x0 [lindex $index $point]
    set x1 [lindex $index $point+1]
    set y0 [lindex $values $point]
    set y1 [lindex $values $point+1]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# BLOCK TIMING
# The block is timed as its model was made: the corner's libraries, the
# database, the functional constraints without the ports' driving cells and
# the SPEF. write_timing_model sets the constraints' port delays, loads and
# derates aside while it measures, so the derates are removed here too.
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
source flow/vt.tcl
source flow/vtclose_cells.tcl
source flow/scenes.tcl
read_corner_libraries $corner
read_rvt_libraries $corner
set library_names [lmap library [get_libs *] {get_name $library}]
read_db $db
if {![file exists $spef]} {
    fail "no parasitics $spef"
    finish
}
# The model's timing is a mode of its own, as flow/views.tcl builds it, so
# that the arrivals below can be timed in a second mode of the same session.
set_mode model
define_scene model -mode model -liberty $library_names
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_scene_sdc model constraints/lacewing_func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
read_spef -corner model $spef

unset_timing_derate

foreach clock {aclk pclk} {
    if {[lindex [[get_clocks $clock] waveform] 0] != 0.0} {
        fail "$clock does not rise at 0"
    }
}

proc ps {time} {
    return [sta::time_sta_ui $time]
}

# Setup of an input, from its port pin: the worst path's data delay plus the
# register's setup time less the capture clock's latency from its port. The
# port delay is the arrival at the port pin, so it drops out.
proc block_setup {port edge clock} {
    set worst ""
    foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay max \
                     -group_path_count 1 -endpoint_path_count 1] {
        if {![$end is_check] || [$end target_clk] eq "NULL"
            || [get_name [$end target_clk]] ne $clock} {
            continue
        }
        set start [lindex [get_property $end points] 0]
        set data [expr {[ps [$end data_arrival_time]] - [get_property $start arrival]}]
        set setup [expr {$data + [ps [$end margin]] - [ps [$end target_clk_delay]]}]
        if {$worst eq "" || $setup > $worst} {
            set worst $setup
        }
    }
    return $worst
}

# Clock to output: the latest arrival at the port from the clock's rising
# edge at 0. The output delay only sets the required time, so it drops out.
proc block_clock_to_output {port edge clock} {
    set worst ""
    foreach end [find_timing_paths -${edge}_to [get_ports $port] -path_delay max \
                     -group_path_count 1 -endpoint_path_count 1] {
        if {![$end is_output_delay] || [get_name [$end target_clk]] ne $clock} {
            continue
        }
        set arrival [ps [$end data_arrival_time]]
        if {$worst eq "" || $arrival > $worst} {
            set worst $arrival
        }
    }
    return $worst
}

# COMPARISON
# Each arc of the port from its clock is compared, rise and fall, so that an
# extra arc with other figures fails as well as a wrong one. An output's
# tables are read at the load that the block's own timing gives its driver:
# the model's port capacitance (the wire inside) plus the constraints' load.
proc compare {port clock} {
    upvar #0 misses misses
    global setup_tolerance output_tolerance corner model_pins
    if {[get_ports -quiet $port] eq ""} {
        fail "$corner $port: no such port in the database"
        return
    }
    set direction [get_property [get_ports $port] direction]
    if {$direction eq "input"} {
        set type setup_rising
        set kind setup
        set tables {rise_constraint fall_constraint}
        set tolerance $setup_tolerance
    } else {
        set type rising_edge
        set kind "clock to output"
        set tables {cell_rise cell_fall}
        set tolerance $output_tolerance
    }
    set arcs [model_arcs $port $type $clock]
    if {![llength $arcs]} {
        fail "$corner $port: no $type arc from $clock in the model"
        return
    }

    set load 0.0
    if {$direction eq "output"} {
        set capacitance [dict get $model_pins $port capacitance]
        if {![string is double -strict $capacitance]} {
            fail "$corner $port: no capacitance in the model"
            return
        }
        set outside [expr {[sta::port_ext_pin_cap [get_ports $port] max]
                           + [sta::port_ext_wire_cap [get_ports $port] max]}]
        set load [expr {$capacitance + [sta::capacitance_sta_ui $outside]}]
    }

    set block {}
    foreach edge {rise fall} {
        if {$direction eq "input"} {
            set figure [block_setup $port $edge $clock]
        } else {
            set figure [block_clock_to_output $port $edge $clock]
        }
        if {$figure eq ""} {
            fail "$corner $port: no $edge $kind path on $clock in the block"
            return
        }
        lappend block $figure
    }

    set arc_number 0
    foreach arc $arcs {
        incr arc_number
        set figures {}
        foreach table $tables {
            if {![dict exists $arc tables $table values]} {
                fail "$corner $port: arc $arc_number from $clock has no $table"
                return
            }
            set values [dict get $arc tables $table values]
            if {[catch {
                if {[llength $values] == 1} {
                    set value [lindex $values 0]
                } else {
                    set value [table_at [dict get $arc tables $table] $load]
                }
            } message]} {
                fail "$corner $port: $table of arc $arc_number: $message"
                return
            }
            lappend figures $value
        }
        set differences [lmap model $figures own $block {expr {$model - $own}}]
        set verdict ok
        foreach difference $differences {
            if {abs($difference) > $tolerance} {
                set verdict MISS
            }
        }
        set name $port
        if {[llength $arcs] > 1} {
            set name "$port ($arc_number of [llength $arcs])"
        }
        puts [format "%s %-26s %-6s %-15s model %8.2f %8.2f  block %8.2f %8.2f  difference %7.2f %7.2f  %s" \
            $corner $name [expr {$direction eq "input" ? "in" : "out"}] $kind {*}$figures {*}$block \
            {*}$differences $verdict]
        if {$verdict ne "ok" && $port in $::pending} {
            puts "OPEN $corner $name (listed in signoff/pending)"
        } elseif {$verdict ne "ok"} {
            lappend ::failures "$corner $name"
            set misses($port) $direction
        }
    }
}

puts [format "%s %-26s %-6s %-15s model %8s %8s  block %8s %8s  difference %7s %7s" \
    $corner port dir figure rise fall rise fall rise fall]
foreach {port clock} $ports {
    compare $port $clock
}

# The block's worst path of each port that missed goes to the log.
foreach {port direction} [array get misses] {
    if {$direction eq "input"} {
        report_checks -from [get_ports $port] -format full_clock_expanded -fields {cap slew}
    } else {
        report_checks -to [get_ports $port] -format full_clock_expanded -fields {cap slew}
    }
}

# CLOCK ARRIVALS OF THE HAND-OFF SDC
# The hand-off SDC counts its port delays from the mean clock arrival that
# the block's own functional constraints give: driving cells and derates
# in, as flow/views.tcl times them. The model's timing above has neither,
# and OpenSTA has no command that takes a driving cell off again, so the
# constraints are read in full into a mode of their own, after every other
# measure here, and the arrivals are taken there. Measured in the model's
# timing instead, without the clock ports' drivers, they came out 8.8 to
# 19.5 ps early at each corner and failed views whose notes were right.
set_mode arrivals
define_scene arrivals -mode arrivals -liberty $library_names
read_scene_sdc arrivals constraints/lacewing_func.sdc
read_spef -corner arrivals $spef
set sdc_arrivals {}
foreach clock {aclk pclk} {
    dict set sdc_arrivals $clock [mean_clock_arrival $clock arrivals]
}

# HAND-OFF SDC
# The written SDC of each mode must stand alone: it is run in an empty safe
# interpreter in which every SDC command is a stub, so that a source line, a
# variable, a Tcl command beyond list or a port delay that still counts from
# a pin inside the block fails. Each corner has its own SDC of each mode,
# and its noted clock arrivals must be those of that corner.
set sdc_commands {
    current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
    set_clock_latency set_clock_transition set_clock_groups set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
    set_disable_timing set_timing_derate set_load set_driving_cell set_input_transition
    set_max_transition set_max_capacitance set_max_fanout set_units get_ports get_pins
    get_cells get_clocks get_nets get_lib_cells all_inputs all_outputs all_clocks
}
proc sdc_command {name args} {
    global sdc_delays sdc_referenced
    if {$name in {set_input_delay set_output_delay}} {
        incr sdc_delays
        if {"-reference_pin" in $args} {
            incr sdc_referenced
        }
    }
    return ""
}
foreach mode {func shift} {
    set file $views/lacewing_${mode}_$corner.sdc
    if {![file exists $file]} {
        fail "no hand-off SDC $file"
        continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel

    # Arrival notes, one for each clock: name, arrival in ps and corner.
    set notes {}
    set noted 0
    set noted_here 0
    foreach {- clock arrival noted_corner} [regexp -all -inline -line \
            {^# (\S+): mean arrival at the registers ([0-9.]+) ps at (\S+)$} $text] {
        dict set notes $clock $arrival
        incr noted
        if {$noted_corner eq $corner} {
            incr noted_here
        }
    }
    if {$noted == 0 || $noted != $noted_here} {
        fail "SDC $mode holds the clock arrivals of another corner than $corner ($noted_here of $noted notes)"
    }

    # The functional arrivals must be the ones timed here.
    if {$mode eq "func"} {
        foreach clock {aclk pclk} {
            if {![dict exists $notes $clock]} {
                fail "SDC func notes no arrival of $clock"
                continue
            }
            set written [dict get $notes $clock]
            set timed [dict get $sdc_arrivals $clock]
            if {abs($written - $timed) > 0.5} {
                fail [format "SDC func holds a %s arrival of %.1f ps, timed %.1f ps at %s" $clock $written $timed $corner]
            } else {
                puts [format "SDC func: %s arrival %.1f ps, timed %.1f ps at %s" $clock $written $timed $corner]
            }
        }
    }
    set sdc_delays 0
    set sdc_referenced 0
    set sandbox [interp create -safe]
    foreach name $sdc_commands {
        interp alias $sandbox $name {} sdc_command $name
    }
    foreach name [$sandbox eval {info commands}] {
        if {$name ni $sdc_commands && $name ne "list"} {
            $sandbox hide $name
        }
    }
    if {[catch {$sandbox eval $text} message]} {
        fail "SDC $mode does not stand alone: $message"
    } elseif {$sdc_delays == 0} {
        fail "SDC $mode has no port delays"
    } elseif {$sdc_referenced} {
        fail "SDC $mode: $sdc_referenced of $sdc_delays port delays count from a pin inside the block"
    } else {
        puts "SDC $mode: stands alone, $sdc_delays port delays as plain numbers"
    }
    interp delete $sandbox
}

finish
