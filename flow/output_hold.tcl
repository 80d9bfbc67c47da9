# Hold path into every output port of a layout at one corner, with and without the hold buffers in front of it

source flow/backend_settings.tcl
set corner $::env(CORNER)
if {$corner ni [list $slow_corner $fast_corner]} { error "output_hold: corner $corner is neither $slow_corner nor $fast_corner" }

# The corner alone, as sign-off times it, or both corners, as the flow's repairs time them. With both loaded
# the port budgets count from one register chosen for both.
if {$::env(SESSION) eq "both"} {
    source flow/corners.tcl
    set loaded [list $slow_corner $fast_corner]
} else {
    define_corners $corner
    foreach lib $::env([expr {$corner eq $fast_corner ? "FAST_LIB_FILES" : "LIB_FILES"}]) {
        read_liberty -corner $corner $lib
    }
    set loaded [list $corner]
}
read_db $::env(IN_DB)
if {[info exists ::env(IN_SPEF)]} {
    foreach each $loaded { read_spef -corner $each $::env(IN_SPEF) }
} else {
    # Wires estimated from the placement, as the clock tree stage's repairs see them
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Register that each clock's port budgets count from, its early and late arrival, and the spread of the
# registers' clock arrivals
set summary [open [file join $::env(OUT_DIR) references.tsv] w]
foreach clock [list $core_clock $ring_clock] {
    set reference [lindex [at_mean_arrival $clock] 3]
    set times [dict values [dict get [::clock_arrival::sinks $clock] $corner]]
    set mean [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $reference]
    if {![regexp [format {\(%s \^\) r (\S+):(\S+)} $clock] $text -> early late]} {
        error "output_hold: no rising arrival of $clock at [get_full_name $reference]"
    }
    puts $summary [join [list $clock [get_full_name $reference] [llength $times] [format %.3f $mean] \
        [format %.3f [::tcl::mathfunc::min {*}$times]] [format %.3f [::tcl::mathfunc::max {*}$times]] $early $late] \t]
}
close $summary

# Hold buffers in front of a port, from the port back through the cells that hold repair named
proc port_hold_buffers {port} {
    set found {}
    set net [get_nets $port]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        if {![regexp {^hold\d+$} [get_full_name $cell]]} break
        lappend found [get_full_name $cell]
        set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    }
    return $found
}

proc report_port {port file} {
    report_checks -to [get_ports $port] -path_delay min -corner $::corner -format json > $file.json
    report_checks -to [get_ports $port] -path_delay min -corner $::corner -format full_clock_expanded \
        -fields {cap slew} -digits 1 >> $file.rpt
}

# Every output port as it stands, with its hold buffers
set ports {}
set buffers {}
set names [open [file join $::env(OUT_DIR) ports.txt] w]
foreach port [lsort [lmap port [get_ports -filter "direction == output" *] { get_full_name $port }]] {
    if {![llength [find_timing_paths -to [get_ports $port] -path_delay min -corner $corner]]} {
        puts $names "$port\tnone\t"
        continue
    }
    lappend ports $port
    set held [port_hold_buffers $port]
    lappend buffers {*}$held
    report_port $port [file join $::env(OUT_DIR) port_[llength $ports]]
    puts $names "$port\tport_[llength $ports]\t[join $held " "]"
}
close $names

# The same ports with those buffers taken out of this session. The nets that the removal joins lose their
# extracted wires and are timed on estimated ones.
if {[llength $buffers]} { remove_buffers [get_cells $buffers] }
set index 0
foreach port $ports {
    report_port $port [file join $::env(OUT_DIR) bare_[incr index]]
}
puts "output_hold $corner: [llength $ports] output ports timed, [llength $buffers] hold buffers taken out"
