source flow/common.tcl
read_db $build/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 at the platform's pitch, and a mesh
# on M8 and M9 whose M9 straps are the block's supply pins. M7 carries only
# the bridges from M6 to M8, at the mesh pitch. At a 21.6 um mesh the
# static drop reached 3.7% of VDD and 3.6% of VSS at the north-west command
# FIFO against 3%, so the mesh stands at half that pitch: the current of a
# macro runs half as far along the M6 straps to a bridge.
set strap_pitch $::env(STRAP_PITCH)
set mesh_pitch $::env(MESH_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.48 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.48 -pitch $mesh_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand 34 nm apart against a rule of 45, and the
# default V8 arrays break the wire checks of the GDS, so both get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAM supply pins are M4 bars across the full width. The core's M5
# straps pass over them and are tied down here.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} \
    -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS
report_to pdn_check.txt {
    check_power_grid -net VDD
    check_power_grid -net VSS
}

set channel [open $build/reports/pdn_check.txt]
set text [read $channel]
close $channel
foreach net {VDD VSS} {
    if {![string match "*All shapes on net $net are connected*" $text]} {
        error "grid of $net is not in one piece: see reports/pdn_check.txt"
    }
}

write_stage pdn
