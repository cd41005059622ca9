# FAST CORNER
# common.tcl has read the slow views. The SRAM views exist at the typical
# corner only and serve both corners.
proc read_fast_libraries {} {
    global kit
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_${group}_LVT_FF_nldm_*] 0]
    }
}

proc libraries_at {corner} {
    set names {}
    foreach library [get_libs *] {
        set name [get_name $library]
        if {[string match "*_${corner}_*" $name] || [string match fake* $name]} {
            lappend names $name
        }
    }
    return $names
}

# SCENES
# Each mode is timed at the slow and the fast corner in one session, so that
# repair sees the shift paths as well as the functional ones. The wire
# parasitics must be set after this, because the scenes index them.
proc define_flow_scenes {modes} {
    foreach mode $modes {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty [libraries_at SS]
        define_scene ${mode}_fast -mode $mode -liberty [libraries_at FF]
    }
}

# OpenSTA switches the command mode only when read_sdc creates the mode, so a
# scene of the mode is made current before its constraints are read again.
# The port budgets' helper keeps one record of the input delays that have a
# reference pin, although each mode holds delays of its own, so each mode
# gets its own record.
set mode_references {}

proc read_scene_sdc {scene file} {
    global mode_references
    sta::set_cmd_scene $scene
    set mode [sta::cmd_mode_name]
    if {[info exists ::clock_arrival::referenced]} {
        set ::clock_arrival::referenced {}
        if {[dict exists $mode_references $mode]} {
            set ::clock_arrival::referenced [dict get $mode_references $mode]
        }
    }
    read_sdc $file
    dict set mode_references $mode $::clock_arrival::referenced
}

proc read_mode_sdc {mode} {
    read_scene_sdc ${mode}_slow constraints/lacewing_$mode.sdc
}

# Worst slack and total negative slack of every scene, one line each.
proc report_scene_slacks {} {
    puts [format "%-12s %10s %10s %12s %12s" scene setup hold setup_tns hold_tns]
    foreach scene [get_scenes *] {
        set figures {}
        foreach query {worst_slack_scene total_negative_slack_scene_cmd} {
            foreach side {max min} {
                lappend figures [sta::time_sta_ui [sta::$query $scene $side]]
            }
        }
        lassign $figures setup hold setup_tns hold_tns
        puts [format "%-12s %10.1f %10.1f %12.1f %12.1f" $scene $setup $hold $setup_tns $hold_tns]
    }
}

# Extracts the written layout and reports every scene on it. The kit has one
# set of extraction rules, so every scene reads the same SPEF.
proc report_extracted_timing {stage} {
    global build kit
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $build/$stage.spef
    foreach scene [get_scenes *] {
        read_spef -corner $scene $build/$stage.spef
    }
    report_to ${stage}_timing_summary.txt {
        report_scene_slacks
        puts ""
        foreach scene {func_slow func_fast} {
            puts "SCENE $scene"
            report_clock_skew -scene $scene -digits 1
        }
        puts ""
        report_check_types -max_slew -max_capacitance -max_fanout -violators
        puts ""
        report_design_area
    }
    report_stage_timing $stage
}

# Hold repair may use the kit's delay cells, which the platform's *xp*
# pattern bars elsewhere. On a trial placement they took 5,450 cells where
# BUFx2 alone took 11,980.
proc repair_hold {} {
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
    set_dont_use $::env(HOLD_CELLS)
}
