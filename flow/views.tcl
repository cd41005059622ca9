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
foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_${group}_LVT_${corner}_nldm_*] 0]
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $kit/lib/NLDM/$macro.lib
}
# read_liberty returns no library object, so the names come from get_libs.
set library_names [lmap library [get_libs *] {get_name $library}]
read_db $build/$::env(HANDOFF).odb

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $views/lacewing_$corner.spef

# MODES
set modes {model func shift}
foreach mode $modes {
    set_mode $mode
    define_scene $mode -mode $mode -liberty $library_names
}

# The model's mode is the functional one without the ports' driving cells:
# write_timing_model counts the clock port's driver into every arc (about
# 25 ps), which a top would read as hold margin that is not there.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_scene_sdc model constraints/lacewing_func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
foreach mode {func shift} {
    read_scene_sdc $mode constraints/lacewing_$mode.sdc
}

# The SPEF follows the constraints, whose output loads it must see.
foreach mode $modes {
    read_spef -corner $mode $views/lacewing_$corner.spef
}

# TIMING MODEL
write_timing_model -scene model -library_name lacewing_$corner -cell_name lacewing \
    $views/lacewing_$corner.lib

# CORNER-FREE VIEWS
if {$corner eq "SS"} {
    foreach mode {func shift} {
        sta::set_cmd_scene $mode
        write_sdc -no_timestamp $views/lacewing_$mode.sdc
    }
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
