# Clock net procedures shared by the clock-tree stage, the global route and
# the ECO.

# The instance terminal that drives a net, or "" for a net driven from a
# port or not at all.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A clock buffer, inverter, delay cell or gate, by its master's name.
proc tree_cell {inst} {
    return [regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]
}

# A cell that the tree builder hangs on a leaf as a dummy load: a buffer or
# inverter (CKINVDC in this kit) whose output drives nothing.
proc dummy_load {inst} {
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [llength [[$iterm getNet] getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

# A clock buffer placed at x y, driven from input, and its new output net.
# The globals block and buffer_master name the block and the buffer cell.
proc add_clock_buffer {name net_name input x y} {
    global block buffer_master
    set inst [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block $net_name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $output
}
