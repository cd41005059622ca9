set build $::env(BUILD_DIR)
set kit $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# TIMING VIEWS
# The flow times the slow corner; the fast corner joins at the clock tree.
foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*] 0]
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $kit/lib/NLDM/$macro.lib
}

# PHYSICAL VIEWS
proc read_physical_views {} {
    global kit
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
        read_lef $kit/lef/$macro.lef
    }
}

# PARASITICS
# The platform leaves M8 and M9 without resistance, which stops the grid's own
# drop analysis, so they get the values of the extraction rules.
proc set_parasitics {} {
    global kit
    source $kit/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc set_flow_dont_use {} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# REPORTS
proc report_to {file body} {
    global build
    set path $build/reports/$file
    file mkdir [file dirname $path]
    set caller [expr {[info level] - 1}]
    tee -file $path -quiet [list uplevel #$caller $body]
}

proc write_stage {stage} {
    global build
    write_db $build/$stage.odb.partial
    file rename -force $build/$stage.odb.partial $build/$stage.odb
}
