# Timing summary of a stage: setup and hold at each corner, then the arrivals of each tree
proc report_corners {stage} {
    foreach corner [list $::slow_corner $::fast_corner] {
        foreach {check side} {setup -max hold -min} {
            puts [format "%s %s %s wns %.1f tns %.1f" $stage $corner $check \
                [worst_slack $side -corner $corner] [total_negative_slack $side -corner $corner]]
        }
    }
}

# Arrival at the register clock pins in ps, midway between early and late, as the port budgets take it.
# Insertion is the mean and the latest arrival, skew the spread between the earliest and the latest.
proc report_trees {stage} {
    foreach clock [list $::core_clock $::ring_clock] {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            set times [lsort -real [dict values $pins]]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts [format "%s %s %s insertion mean %.1f max %.1f skew %.1f sinks %d" $stage $clock $corner \
                $mean [lindex $times end] \
                [expr {[lindex $times end] - [lindex $times 0]}] [llength $times]]
        }
    }
}
