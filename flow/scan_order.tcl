# Scan chains stitched again along the clock tree's leaves, once the tree stands. Stitched by location after
# placement, 41% of the hops joined flops on different leaves, and at the fast corner those hops had a median
# hold slack of 11.7 ps before repair, against 18.3 ps within a leaf. Here consecutive flops share a leaf
# wherever they can.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_pins {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc is_plain_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# Clock port that reaches a register, through clock gates and buffers
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [output_pin $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            set net [$clock getNet]
        } elseif {[is_plain_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc is_first_stage {inst} {
    foreach pattern $::synchronizer_first_stages {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Flops of one leaf in a short path from the point where the chain enters, always to the nearest flop left
proc leaf_path {flops x y} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set nearest ""
        set index 0
        foreach entry $flops {
            lassign $entry inst fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance; set best $index }
            incr index
        }
        lassign [lindex $flops $best] inst x y
        lappend order $inst
        set flops [lreplace $flops $best $best]
    }
    list $order $x $y
}

# Leaves cut into bands of equal flop count from south to north, one band a chain. A leaf on the cut goes
# to both bands, its flops split by height.
proc leaf_centre {flops} {
    set x 0.0
    set y 0.0
    foreach entry $flops { set x [expr {$x + [lindex $entry 1]}]; set y [expr {$y + [lindex $entry 2]}] }
    list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

proc bands {names count} {
    set by_height [lsort -real -index 2 [lmap name $names { list $name {*}[leaf_centre [dict get $::leaves $name]] }]]
    set flops {}
    foreach entry $by_height {
        foreach flop [lsort -real -index 2 [dict get $::leaves [lindex $entry 0]]] { lappend flops [list [lindex $entry 0] {*}$flop] }
    }
    set total [llength $flops]
    set result {}
    for {set band 0} {$band < $count} {incr band} {
        set part {}
        foreach entry [lrange $flops [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]] {
            dict lappend part [lindex $entry 0] [lrange $entry 1 end]
        }
        lappend result $part
    }
    return $result
}

# Scan flops by clock port and by the cell that drives their clock pin, a leaf buffer or a clock gate
set leaves {}
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || [[$inst getMaster] findMTerm SE] eq "NULL"} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set port [clock_port $clock_net]
    if {$port eq ""} { error "scan order: no clock port reaches [$inst getName]" }
    set leaf [[output_pin $clock_net] getInst]
    dict lappend leaves [$leaf getName] [list $inst {*}[centre $inst]]
    if {![dict exists $domains $port [$leaf getName]]} { dict set domains $port [$leaf getName] 1 }
}
if {[lsort [dict keys $domains]] ne {core_clk ring_clk}} { error "scan order: scan flops on clocks [dict keys $domains]" }

# Chain ends: the net that the scan input reaches through its buffers, and the buffer that drives each scan output
set heads {}
set tails {}
for {set number 0} {$number < $scan_chains} {incr number} {
    set bterm [$block findBTerm "scan_in\[$number\]"]
    set net [$bterm getNet]
    while {1} {
        set loads [input_pins $net]
        if {[llength $loads] != 1 || ![is_plain_buffer [[lindex $loads 0] getInst]]} break
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    dict set heads $number $net
    set driver [output_pin [[$block findBTerm "scan_out\[$number\]"] getNet]]
    if {$driver eq "" || ![is_plain_buffer [$driver getInst]]} { error "scan order: no buffer drives scan_out\[$number\]" }
    dict set tails $number [$driver getInst]
}

# Old chains off
set old_nets {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm SI]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    dict set old_nets [[$pin getNet] getName] 1
    $pin disconnect
}
dict for {number buffer} $tails {
    set pin [$buffer findITerm A]
    dict set old_nets [[$pin getNet] getName] 1
    $pin disconnect
}

# Clock arrival at the slow corner of a leaf's first flop
proc leaf_arrival {flops} {
    get_property [get_pins [string map {[ \\[ ] \\]} [[lindex $flops 0 0] getName]]/CLK] arrival_max_rise
}

# Each band from west to east, leaf after leaf by the leaves' centres. The chain starts on the earliest
# clocked of the leaves within one cluster diameter of the westmost, at the flop nearest its scan input:
# the scan input's hold budget counts from the registers' mean arrival, and the first hop runs from the
# die's edge, where the estimates err most.
set core_chains {}
for {set number 0} {$number < $scan_chains} {incr number} {
    if {$number ni $ring_scan_chains} { lappend core_chains $number }
}
set chains {}
foreach {port numbers} [list ring_clk $ring_scan_chains core_clk $core_chains] {
    foreach number $numbers band [bands [dict keys [dict get $domains $port]] [llength $numbers]] {
        set by_x [lsort -real -index 1 [lmap {name flops} $band { list $flops {*}[leaf_centre $flops] }]]
        set west [lindex $by_x 0 1]
        set first 0
        set index 0
        foreach entry $by_x {
            if {[lindex $entry 1] > $west + $leaf_cluster_diameter} break
            set arrival [leaf_arrival [lindex $entry 0]]
            if {$index == 0 || $arrival < $earliest} { set first $index; set earliest $arrival }
            incr index
        }
        set by_x [linsert [lreplace $by_x $first $first] 0 [lindex $by_x $first]]
        set box [[$block findBTerm "scan_in\[$number\]"] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set order {}
        foreach entry $by_x {
            lassign [leaf_path [lindex $entry 0] $x $y] part x y
            lappend order {*}$part
        }
        dict set chains $number $order
    }
}

# Stitching: the scan input's net, each flop's QN to the next SI, the last QN to the scan output's buffer.
# A synchronizer's first stage never ends a chain.
set hops 0
set same_leaf 0
dict for {number flops} $chains {
    set last [expr {[llength $flops] - 1}]
    while {$last >= 0 && [is_first_stage [lindex $flops $last]]} { incr last -1 }
    if {$last < 0} { error "scan order: chain $number holds only first stages of synchronizers" }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    set previous [dict get $heads $number]
    set previous_leaf ""
    set index 0
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set leaf [[output_pin [[$inst findITerm CLK] getNet]] getInst]
        if {$previous_leaf ne ""} {
            incr hops
            if {$leaf eq $previous_leaf} { incr same_leaf }
        }
        set previous_leaf $leaf
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_order_${number}_$index"]
            $output connect $previous
        }
        incr index
    }
    set buffer [dict get $tails $number]
    [$buffer findITerm A] connect $previous
    lassign [[lindex $flops end] getLocation] x y
    $buffer setLocation $x $y
    puts "scan order: chain $number of [llength $flops] flops"
}
puts "scan order: $same_leaf of $hops hops between flops on one leaf"

# Buffers and nets that only the old chains used
set removed 0
set names [dict keys $old_nets]
while {[llength $names]} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [input_pins $net]]} continue
    set driver [output_pin $net]
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {![is_plain_buffer $inst]} continue
    lappend names [[[$inst findITerm A] getNet] getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}
puts "scan order: $removed buffers of the old chains removed"
