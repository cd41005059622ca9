# SCAN FLIP-FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive, keeping its name, so that
# equivalence pairs it with its register. SE is tied to scan_en here and SI is
# left for the stitch after global placement. The first stage of each
# synchronizer (register first of lzd_sync) stays a plain flip-flop, because
# its output must feed nothing but the second stage.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {sync\.first(\$|$)} $name]} {
        lappend kept $name
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

if {![llength $kept]} {
    error "scan: no synchronizer first stage found"
}
puts "scan: $swapped flip-flops swapped, [llength $kept] synchronizer first stages kept plain"
foreach name $kept {
    puts "scan: kept $name"
}
