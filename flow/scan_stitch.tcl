# Scan chains stitched by location after global placement. Chain 0 holds the ring domain and chains 1 to 15
# the core; each chain sweeps its own band of the die from its input on the west edge to its output on the east.

# Clock port that reaches a register, through clock gates and buffers
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
        }]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            set net [$clock getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Snake over a band in three rows: west to east, back, and west to east again
proc snake {flops} {
    set by_y [lsort -real -index 2 $flops]
    set count [llength $by_y]
    set order {}
    for {set row 0} {$row < 3} {incr row} {
        set part [lrange $by_y [expr {$row * $count / 3}] [expr {($row + 1) * $count / 3 - 1}]]
        lappend order {*}[lsort -real -index 1 {*}[expr {$row == 1 ? "-decreasing" : ""}] $part]
    }
    return [lmap entry $order { lindex $entry 0 }]
}

# Bands of equal count from south to north
proc bands {flops count} {
    set by_y [lsort -real -index 2 $flops]
    set total [llength $by_y]
    set result {}
    for {set band 0} {$band < $count} {incr band} {
        lappend result [lrange $by_y [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
    }
    return $result
}

proc is_first_stage {inst} {
    foreach pattern $::synchronizer_first_stages {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || [[$inst getMaster] findMTerm SE] eq "NULL"} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq ""} { error "scan stitch: no clock port reaches [$inst getName]" }
    lassign [$inst getLocation] x y
    dict lappend domains $source [list $inst [um $x] [um $y]]
}
if {[lsort [dict keys $domains]] ne {core_clk ring_clk}} { error "scan stitch: scan flops on clocks [dict keys $domains]" }

set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain ni $ring_scan_chains} { lappend core_chains $chain }
}
set chains {}
foreach {source numbers} [list ring_clk $ring_scan_chains core_clk $core_chains] {
    foreach number $numbers band [bands [dict get $domains $source] [llength $numbers]] {
        dict set chains $number [snake $band]
    }
}

# Outputs: the RTL ties each scan output low through a buffer, which now takes the end of its chain.
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set ties {}
dict for {number flops} $chains {
    # A synchronizer's first stage never ends a chain.
    set last [expr {[llength $flops] - 1}]
    while {$last >= 0 && [is_first_stage [lindex $flops $last]]} { incr last -1 }
    if {$last < 0} { error "scan stitch: chain $number holds only first stages of synchronizers" }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    set previous [port_net "scan_in\[$number\]"]
    set index 0
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${number}_$index"]
            $output connect $previous
        }
        incr index
    }

    set out_net [port_net "scan_out\[$number\]"]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [[$driver getMaster] getName] eq $scan_out_buffer} {
        set input [$driver findITerm A]
        lappend ties [$input getNet]
        $input disconnect
        $input connect $previous
    } else {
        if {$driver ne ""} {
            lappend ties $out_net
            foreach iterm [$out_net getITerms] { if {[$iterm isOutputSignal]} { $iterm disconnect } }
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$number"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        lassign [[lindex $flops end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    puts "scan stitch: chain $number of [llength $flops] flops, [dict get {0 ring 1 core} [expr {$number ni $ring_scan_chains}]] domain"
}

# Tie cells that drove only the scan outputs
foreach net [lsort -unique $ties] {
    if {[llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads]} continue
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
}
global_connect
