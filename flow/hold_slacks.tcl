# Hold slack of every endpoint of a final database, timed as the final step times it: both corners in one
# session, each with the extracted parasitics, func constraints and propagated clocks

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
read_db $::env(IN_DB)
foreach corner [list $slow_corner $fast_corner] { read_spef -corner $corner $::env(IN_SPEF) }
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# One line an endpoint and check: check, slack in ps, endpoint, startpoint
foreach corner [list $fast_corner $slow_corner] {
    set table [open [file join $::env(OUT_DIR) hold_$corner.tsv] w]
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 10000000 -endpoint_path_count 1]
    foreach end $ends {
        puts $table [join [list [$end check_role] [format %.3f [expr {[$end slack] * 1e12}]] \
            [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]] \t]
    }
    close $table
    puts [format "hold slacks %s: %d endpoints, worst %.1f ps" $corner [llength $ends] [worst_slack -min -corner $corner]]
}

# Reference of the port budgets at each corner: the register that the constraints took, which must serve both
# corners here, and the register nearest that corner's own mean, which sign-off's session of one corner takes
set table [open [file join $::env(OUT_DIR) references.tsv] w]
foreach clock [list $core_clock $ring_clock] {
    set reference [get_full_name [lindex [at_mean_arrival $clock] 3]]
    dict for {corner times} [::clock_arrival::sinks $clock] {
        set mean [::clock_arrival::mean $times]
        set ranked [lmap {pin time} $times { list [expr {abs($time - $mean)}] [get_full_name $pin] $time }]
        lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off nearest nearest_time
        set own [lindex [lsearch -inline -exact -index 1 $ranked $reference] 2]
        puts $table [join [list $clock $corner $reference [format %.3f $own] $nearest [format %.3f $nearest_time] \
            [format %.3f $mean]] \t]
        puts [format "hold slacks %s %s: reference %s at %.1f ps, %.1f ps from the register nearest the mean (%.1f ps)" \
            $clock $corner $reference $own [expr {$own - $nearest_time}] $mean]
    }
}
close $table
