set build $::env(BUILD_DIR)
set kit $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views
set_thread_count $::env(THREADS)
source flow/scenes.tcl

# ONE CORNER
# Each corner's views come from a session of their own. With several corners
# loaded, the fast model took the slow clock-to-output, which hides hold
# misses at the top.
source flow/vt.tcl
source flow/vtclose_cells.tcl
read_corner_libraries $corner
read_rvt_libraries $corner
# read_liberty returns no library object, so the names come from get_libs.
set library_names [lmap library [get_libs *] {get_name $library}]
read_db $build/$::env(HANDOFF).odb

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $views/lacewing_$corner.spef

# TIMING MODEL
# The model's mode is the functional one without the ports' driving cells:
# write_timing_model counts the clock port's driver into every arc (about
# 25 ps), which a top would read as hold margin that is not there.
set_mode model
define_scene model -mode model -liberty $library_names
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_scene_sdc model constraints/lacewing_func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# The SPEF follows the constraints, whose output loads it must see.
read_spef -corner model $views/lacewing_$corner.spef

# The model is written before the other modes exist. write_timing_model
# takes an output arc from every mode's clock of the same name, so with func
# and shift loaded each output got two more arcs, 49 to 112 ps later than the
# block's own timing at SS, and a top takes the worst of them.
write_timing_model -scene model -library_name lacewing_$corner -cell_name lacewing \
    $views/lacewing_$corner.lib

# CONSTRAINTS OF THIS CORNER
# The constraints give port delays from the mean clock arrival at the
# registers, through a reference pin inside the block. The hand-off SDC
# holds plain numbers instead, with this corner's arrival added to each
# input delay and taken from each output delay, so that it reads without
# the netlist or the sign-off helper. The arrival differs by corner, so
# each corner has its own file of each mode.
proc write_plain_sdc {mode file} {
    global corner
    sta::set_cmd_scene $mode
    set arrivals {}
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        dict set arrivals $name [mean_clock_arrival $name $mode]
    }
    write_sdc -no_timestamp $file.reference
    set channel [open $file.reference]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    file delete $file.reference

    set pattern {^(set_(input|output)_delay) ([-0-9.]+) (-clock \[get_clocks \{([^\}]+)\}\] .*)-reference_pin \[get_pins \{[^\}]+\}\] (.*)$}
    set written {}
    set noted 0
    foreach line $lines {
        if {![regexp $pattern $line - command direction delay clocking clock ports]} {
            lappend written $line
            continue
        }
        if {!$noted} {
            foreach name [lsort [dict keys $arrivals]] {
                lappend written [format "# %s: mean arrival at the registers %.1f ps at %s" \
                    $name [dict get $arrivals $name] $corner]
            }
            set noted 1
        }
        set arrival [dict get $arrivals $clock]
        set plain [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
        lappend written [format "%s %.4f %s%s" $command $plain $clocking $ports]
    }
    set channel [open $file w]
    puts $channel [join $written "\n"]
    close $channel
}

foreach mode {func shift} {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $library_names
    read_scene_sdc $mode constraints/lacewing_$mode.sdc
    read_spef -corner $mode $views/lacewing_$corner.spef
    write_plain_sdc $mode $views/lacewing_${mode}_$corner.sdc
}

# CORNER-FREE VIEWS
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/lacewing.lef
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/lacewing.v
}
