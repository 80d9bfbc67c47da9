# Setup and hold of a final database in one mode at one corner, on its extracted parasitics.
# One corner a session, as sign-off times them.

foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(IN_DB)
read_spef $::env(IN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
foreach {check side} {setup -max hold -min} {
    puts [format "timing: %s %s %s wns %.1f tns %.1f" $::env(MODE) $::env(CORNER) $check \
        [worst_slack $side] [total_negative_slack $side]]
}

# Slack at the pins that the patch connected, when it names them
if {[info exists ::env(ECO_PINS)] && $::env(ECO_PINS) ne ""} {
    set file [open $::env(ECO_PINS)]
    set names [split [string trim [read $file]] "\n"]
    close $file
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { error "timing: no pin $name" }
        puts [format "timing: %s %s pin %s setup %s hold %s" $::env(MODE) $::env(CORNER) $name \
            [get_property $pin slack_max] [get_property $pin slack_min]]
    }
}
