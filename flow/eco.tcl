# ECO: DATABASE
# Takes the edited and routed database (eco.edited.odb from flow/eco.sh),
# extracts it and reports it as vtclose.tcl does, with the slow and fast
# corners in one session. The fixes' own figures, one corner a session, are
# in the logs of flow/eco.sh.
source flow/common.tcl
source flow/scenes.tcl
source flow/timing.tcl
source flow/vt.tcl
source flow/vtclose_cells.tcl
read_fast_libraries
read_vt_libraries SS
read_vt_libraries FF
suppress_message STA 1111
read_rvt_libraries SS
read_rvt_libraries FF
read_db $build/eco.edited.odb
define_flow_scenes {func shift}
set_parasitics
set ::clock_tree_built 1
read_mode_sdc func
read_mode_sdc shift

write_stage eco
write_def $build/eco.def.partial
file rename -force $build/eco.def.partial $build/eco.def

report_extracted_timing eco
