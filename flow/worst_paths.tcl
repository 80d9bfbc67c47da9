# Worst paths of the final database at one corner in one mode. A session loads one corner only, since with
# two loaded the port budgets take their reference register from both.

source flow/backend_settings.tcl
set corner $::env(CORNER)
if {$corner eq $slow_corner} {
    set libs $::env(LIB_FILES)
} elseif {$corner eq $fast_corner} {
    set libs $::env(FAST_LIB_FILES)
} else {
    error "worst_paths: corner $corner is neither $slow_corner nor $fast_corner"
}
define_corners $corner
foreach lib $libs { read_liberty -corner $corner $lib }
read_db $::env(IN_DB)

# The named paths are timed again on wires of a millionth of the usual resistance and capacitance, to show
# what their wires cost. The estimator refuses zero.
set ideal [info exists ::env(IDEAL_PATHS)]
if {$ideal} {
    set_wire_rc -signal -resistance 1e-6 -capacitance 1e-6
    set_wire_rc -clock -resistance 1e-6 -capacitance 1e-6
    estimate_parasitics -placement
} else {
    read_spef -corner $corner $::env(IN_SPEF)
}

# Read after the parasitics, as sign-off reads them, so that the port budgets count from extracted arrivals
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set check $::env(CHECK)
puts [format "worst_paths %s %s %s%s worst slack %.1f" [file rootname [file tail $::env(MODE_SDC)]] $corner $check \
    [expr {$ideal ? " on ideal wires" : ""}] [worst_slack -$check -corner $corner]]

# The same paths on ideal wires, one report each
if {$ideal} {
    report_worst_slack -$check -digits 1
    set pairs [open $::env(IDEAL_PATHS)]
    set index 0
    while {[gets $pairs line] >= 0} {
        lassign $line start end
        set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
        set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
        report_checks -path_delay $check -corner $corner -from $from -to $to -format json \
            > [file join $::env(OUT_DIR) ideal_[incr index].json]
    }
    close $pairs
    return
}

# Worst path to each of the worst endpoints of every group
set count $::env(PATH_COUNT)
set paths [list -path_delay $check -corner $corner -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
report_checks {*}$paths -format json > $::env(OUT_DIR)/paths.json
report_checks {*}$paths -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(OUT_DIR)/paths.txt

# Room for useful skew on the worst setup paths: a later capture clock costs setup on the paths out of the
# capturing register, an earlier launch clock costs setup on the paths into the launching register
proc register_of {name} {
    set pin [get_pins -quiet $name]
    expr {[llength $pin] ? [get_cells -of_objects $pin] : {}}
}
if {$check eq "max" && [info exists ::env(SKEW_ROOM)]} {
    set room [open $::env(SKEW_ROOM) w]
    set worst [list -path_delay max -corner $corner -group_path_count 1 -endpoint_path_count 1]
    foreach end [lrange [find_timing_paths {*}$paths] 0 [expr {$count - 1}]] {
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        set launch [register_of $start]
        set capture [register_of $finish]
        set out_of_capture [expr {[llength $capture] ? [find_timing_paths -from $capture {*}$worst] : {}}]
        set into_launch [expr {[llength $launch] ? [find_timing_paths -to $launch {*}$worst] : {}}]
        puts $room [list $start $finish \
            [expr {[llength $out_of_capture] ? [get_property [lindex $out_of_capture 0] slack] : "--"}] \
            [expr {[llength $into_launch] ? [get_property [lindex $into_launch 0] slack] : "--"}]]
    }
    close $room
}

# Hold on the same registers: a later capture clock costs hold into the capturing register, an earlier launch
# clock costs hold on the paths out of the launching register
if {$check eq "min" && [info exists ::env(SKEW_ROOM)] && [file exists $::env(SKEW_ROOM)]} {
    set room [open $::env(SKEW_ROOM)]
    set held [open [file join $::env(OUT_DIR) skew_hold.txt] w]
    set worst [list -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1]
    while {[gets $room line] >= 0} {
        lassign $line start finish
        set launch [register_of $start]
        set capture [register_of $finish]
        set into_capture [expr {[llength $capture] ? [find_timing_paths -to $capture {*}$worst] : {}}]
        set out_of_launch [expr {[llength $launch] ? [find_timing_paths -from $launch {*}$worst] : {}}]
        puts $held [list $start $finish \
            [expr {[llength $into_capture] ? [get_property [lindex $into_capture 0] slack] : "--"}] \
            [expr {[llength $out_of_launch] ? [get_property [lindex $out_of_launch 0] slack] : "--"}]]
    }
    close $room
    close $held
}

# Worst path into each endpoint named in GROUP_ENDPOINTS, such as the worst register of each failing group
set group_ends {}
if {[info exists ::env(GROUP_ENDPOINTS)]} {
    set names [open $::env(GROUP_ENDPOINTS)]
    set index 0
    while {[gets $names name] >= 0} {
        set to [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
        set found [find_timing_paths -to $to -path_delay $check -corner $corner -group_path_count 1 -endpoint_path_count 1]
        if {![llength $found]} { error "worst_paths: no path to $name" }
        report_checks -to $to -path_delay $check -corner $corner -format json > [file join $::env(OUT_DIR) group_[incr index].json]
        lappend group_ends {*}$found
    }
    close $names
}

# Worst path out of and into the SRAM macros
set macros [get_cells -filter "ref_name =~ fakeram*" *]
set macro_paths [list -path_delay $check -corner $corner -group_path_count 1 -endpoint_path_count 1]
report_checks -from $macros {*}$macro_paths -format json > $::env(OUT_DIR)/from_macros.json
report_checks -to $macros {*}$macro_paths -format json > $::env(OUT_DIR)/to_macros.json
report_checks -from $macros {*}$macro_paths -format full_clock_expanded -digits 1 > $::env(OUT_DIR)/macros.txt
report_checks -to $macros {*}$macro_paths -format full_clock_expanded -digits 1 >> $::env(OUT_DIR)/macros.txt

# Worst slack out of and into each macro, and into the registers of each unit
set slacks [open $::env(OUT_DIR)/slacks.txt w]
foreach macro [lsort [lmap cell $macros { get_full_name $cell }]] {
    foreach direction {from to} {
        set found [find_timing_paths -$direction [get_cells $macro] {*}$macro_paths]
        if {[llength $found]} {
            puts $slacks [list $direction $macro [get_property [lindex $found 0] slack]]
        }
    }
}
foreach unit $::env(UNITS) {
    set found [find_timing_paths -to [get_cells -quiet $unit.*] {*}$macro_paths]
    if {[llength $found]} {
        puts $slacks [list unit $unit [get_property [lindex $found 0] slack]]
    }
}
close $slacks

# Their start and end points, for the session on ideal wires
set ends [concat [find_timing_paths {*}$paths] [find_timing_paths -from $macros {*}$macro_paths] \
    [find_timing_paths -to $macros {*}$macro_paths] $group_ends]
set pairs [open $::env(OUT_DIR)/pairs.txt w]
foreach end $ends {
    puts $pairs [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $pairs
