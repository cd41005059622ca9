set database $::env(SCAN_DB)
set chain_file $::env(SCAN_CHAINS)
set out $::env(SCAN_DIR)
file mkdir $out

foreach file [list $database $chain_file] {
    if {![file exists $file]} {
        error "scan: $file is missing"
    }
}
read_db $database
set block [ord::get_db_block]

# CHAIN LIST
set chains {}
set channel [open $chain_file]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) (\w+) (\d+)$} $line -> index clock length]} {
        if {$index != [llength $chains]} {
            error "scan: chain $index out of order in $chain_file"
        }
        lappend chains [list $clock $length]
        set members($index) {}
    } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $chains]} {
        lappend members([expr {[llength $chains] - 1}]) $name
    } elseif {[string trim $line] ne ""} {
        error "scan: unreadable line in $chain_file: $line"
    }
}
close $channel
set scan_outputs [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_out*}]]
if {[llength $chains] == 0 || [llength $chains] != $scan_outputs} {
    error "scan: [llength $chains] chains in $chain_file for $scan_outputs scan outputs"
}

# Every listed stage must be a scan flip-flop of the database, and every scan
# flip-flop must be listed.
set listed 0
for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] clock length
    if {$length != [llength $members($index)] || $length == 0} {
        error "scan: chain $index lists [llength $members($index)] stages for a length of $length"
    }
    foreach name $members($index) {
        set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
            error "scan: $name is not a scan flip-flop of $database"
        }
        incr listed
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops != $listed} {
    error "scan: $database has $scan_flops scan flip-flops, the chain list $listed"
}

# NETLIST
# Cells take the RVT names, since the kit has simulation models for that
# flavour only. Every flip-flop output gets 50 ps of delay, because the
# models have none, and a flip-flop behind more clock buffers or a clock
# gate would otherwise take its neighbour's new value in the same edge.
write_verilog $out/written.v
set channel [open $out/written.v]
set text [read $channel]
close $channel
regsub -all {_ASAP7_75t_(L|SL)\M} $text {_ASAP7_75t_R} text

set body {}
set wires {}
set assigns {}
set flop 0
set sequential 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\(} $line -> cell]} {
        set sequential [regexp {^(SDFH|DFFHQN|DFFASRHQN)} $cell]
    }
    if {$sequential && [regexp {\.QN\((\\\S+ |[^\s()]+)\)} $line -> net]} {
        set wire "scan_flop_q_$flop"
        incr flop
        lappend wires "  wire $wire;"
        lappend assigns "  assign #0.05 $net = $wire;"
        set line [string map [list ".QN($net)" ".QN($wire)"] $line]
    }
    if {[string match "endmodule*" $line]} {
        lappend body {*}$assigns
    }
    lappend body $line
}
set header_end [lsearch -regexp $body {\);\s*$}]
set channel [open $out/netlist.v w]
puts $channel "`timescale 1ns/1ps"
puts $channel [join [lrange $body 0 $header_end] "\n"]
puts $channel [join $wires "\n"]
puts $channel [join [lrange $body [expr {$header_end + 1}] end] "\n"]
close $channel
file delete $out/written.v

# TESTBENCH PARTS
# The design instance ties every input low but the clocks, resets and scan
# controls, which the testbench drives.
set driven {aclk pclk aresetn presetn scan_en scan_mode scan_in scan_out}
set ports {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    set index 0
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> name index
    if {$index eq ""} {
        set index 0
    }
    if {![dict exists $ports $name] || [lindex [dict get $ports $name] 1] < $index} {
        dict set ports $name [list [$term getIoType] $index]
    }
}
set connections {}
foreach name [lsort [dict keys $ports]] {
    lassign [dict get $ports $name] direction top
    if {$name in $driven} {
        lappend connections "    .$name\($name\)"
    } elseif {$direction eq "INPUT"} {
        lappend connections "    .$name\([expr {$top + 1}]'b0\)"
    } else {
        lappend connections "    .$name\(\)"
    }
}

set longest 0
foreach chain $chains {
    set longest [expr {max($longest, [lindex $chain 1])}]
}
set channel [open $out/chains.vh w]
puts $channel "localparam CHAINS = [llength $chains];"
puts $channel "localparam LONGEST = $longest;"
close $channel

set channel [open $out/stages.vh w]
puts $channel "lacewing dut (\n[join $connections ",\n"]\n);"
puts $channel ""
puts $channel "task load_chains;"
puts $channel "    begin"
set index 0
foreach chain $chains {
    lassign $chain clock length
    puts $channel "        chain_length\[$index\] = $length;"
    puts $channel "        chain_clock\[$index\] = \"$clock\";"
    incr index
}
puts $channel "    end"
puts $channel "endtask"
puts $channel ""
puts $channel "task check_stages;"
puts $channel "    begin"
for {set index 0} {$index < [llength $chains]} {incr index} {
    set position 1
    foreach name $members($index) {
        puts $channel "        check_stage($index, $position, dut.\\$name .QN);"
        incr position
    }
}
puts $channel "    end"
puts $channel "endtask"
close $channel
puts "scan: [llength $chains] chains, $listed scan flip-flops, longest $longest"
