# Setup slack at the slow corner and hold slack at the fast one of every endpoint of a final database, timed
# as the final step times it: both corners in one session, extracted parasitics, func constraints

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
read_db $::env(IN_DB)
foreach corner [list $slow_corner $fast_corner] { read_spef -corner $corner $::env(IN_SPEF) }
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# One line an endpoint: check, slack in ps, endpoint
foreach {corner side name} [list $slow_corner max setup $fast_corner min hold] {
    set table [open [file join $::env(OUT_DIR) ${name}_$corner.tsv] w]
    set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1]
    foreach end $ends {
        puts $table [join [list [$end check_role] [format %.3f [expr {[$end slack] * 1e12}]] [get_full_name [$end pin]]] \t]
    }
    close $table
    puts [format "endpoint slacks %s %s: %d endpoints, worst %.1f ps" $name $corner [llength $ends] \
        [worst_slack -$side -corner $corner]]
}
