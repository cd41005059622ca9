# Unit of an instance or pin: the first level of its flat name.
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    set first [lindex [split $name "."] 0]
    if {$first eq $name || [string match {*/*} $first]} {
        return top
    }
    return $first
}

# The worst paths, one line each: slack, logic levels, start and end units.
proc report_worst_paths {count} {
    puts [format "%9s %6s  %-24s %-24s %s" slack levels from to endpoint]
    foreach path [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
        set levels 0
        set points [get_property $path points]
        foreach point $points {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                incr levels
            }
        }
        if {![get_property [get_property [lindex $points 0] pin] is_port]} {
            incr levels -1
        }
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts [format "%9.1f %6d  %-24s %-24s %s" [get_property $path slack] $levels \
            [unit_of $start] [unit_of $end] $end]
    }
}

# Slack, the worst paths in full, and the constraint checks of one stage.
# An unconstrained endpoint or a missing clock stops the flow.
proc report_stage_timing {stage} {
    report_to ${stage}_timing.txt {
        puts "STAGE $stage"
        report_design_area
        report_worst_slack -max
        report_worst_slack -min
        report_tns
        report_wns
        puts ""
        report_worst_paths 20
        puts ""
        report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 1
    }
    report_to ${stage}_constraints.txt {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
            -loops -generated_clocks
    }
    set text [read [set channel [open $::build/reports/${stage}_constraints.txt]]]
    close $channel
    if {[string trim $text] ne ""} {
        error "constraint check of $stage is not clean: see reports/${stage}_constraints.txt"
    }
}

# Every supply pin of every instance must be on a supply net.
proc report_supply_pins {stage} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                lappend loose "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
    report_to ${stage}_supply.txt {
        puts "unconnected supply pins: [llength $loose]"
        foreach pin [lrange $loose 0 49] {
            puts "  $pin"
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] supply pins unconnected after $stage"
    }
}
