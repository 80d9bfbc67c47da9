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

# Only the ECO's own database is judged. The base is timed for comparison and names no patched pins.
set judged [expr {[info exists ::env(ECO_PINS)] && $::env(ECO_PINS) ne ""}]
if {!$judged} return

# Limits after the ECO
source flow/backend_settings.tcl
set slack_limit 0.0
set pin_hold_limit $hold_margin
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} { set pin_hold_limit $::env(ECO_HOLD_MARGIN) }
set pin_hold_corner ff
set electrical_corner ss
set failures {}

# Worst setup and hold endpoint
foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { error "timing: no $check path found" }
    set slack [get_property $path slack]
    if {$slack < $slack_limit} {
        lappend failures [format "%s slack %.1f ps at %s, under %.1f ps" $check $slack \
            [get_full_name [get_property $path endpoint]] $slack_limit]
    }
}

# Nets along each failing setup path, for the mend step to buffer
proc path_nets {path} {
    set nets {}
    foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {[llength $net]} { lappend nets [get_full_name $net] }
    }
    return [lsort -unique $nets]
}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack -slack_max $slack_limit] {
    puts [format "timing: %s %s setup path to %s slack %.1f nets %s" $::env(MODE) $::env(CORNER) \
        [get_full_name [get_property $path endpoint]] [get_property $path slack] [path_nets $path]]
}

# Slack at the pins that the patch connected
puts [format "timing: %s %s hold margin at patched pins %.1f ps at %s" $::env(MODE) $::env(CORNER) $pin_hold_limit \
    $pin_hold_corner]
set file [open $::env(ECO_PINS)]
set names [split [string trim [read $file]] "\n"]
close $file
foreach name $names {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { error "timing: no pin $name" }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts [format "timing: %s %s pin %s setup %s hold %s" $::env(MODE) $::env(CORNER) $name $setup $hold]
    if {$::env(CORNER) eq $pin_hold_corner && $hold < $pin_hold_limit} {
        lappend failures [format "hold slack %.1f ps at patched pin %s, under the margin of %.1f ps" $hold $name \
            $pin_hold_limit]
    }

    if {$::env(CORNER) eq $pin_hold_corner} {
        # The load that the worst hold path through the pin reaches next, where a delay cell can go
        set path [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1] 0]
        set load ""
        set points [get_property $path points]
        for {set index 0} {$index < [llength $points]} {incr index} {
            if {[get_full_name [get_property [lindex $points $index] pin]] ne [get_full_name $pin]} continue
            if {[get_property $pin direction] eq "input"} {
                set load [get_full_name $pin]
            } elseif {$index + 1 < [llength $points]} {
                set load [get_full_name [get_property [lindex $points [expr {$index + 1}]] pin]]
            }
            break
        }
        if {$load eq ""} { error "timing: no load found after patched pin $name on its worst hold path" }
        puts [format "timing: %s %s hold path through %s to %s slack %.1f" $::env(MODE) $::env(CORNER) $name $load $hold]
    }
}

# Liberty's slew and capacitance limits on the touched nets
if {$::env(CORNER) eq $electrical_corner} {
    set file [open $::env(ECO_EDITS)]
    set names [lsort -unique [regexp -all -inline -line {(?:^net|^reroute) \S+$} [read $file]]]
    close $file
    set names [lsort -unique [lmap line $names { lindex $line 1 }]]
    foreach name $names {
        set net [get_nets -quiet $name]
        if {![llength $net]} { error "timing: no net $name" }
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -violators -net $net -digits 1
        set report [sta::redirect_string_end]
        set check ""
        foreach row [split $report "\n"] {
            if {[regexp {^max (slew|capacitance)$} [string trim $row] -> check]} continue
            if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \(VIOLATED\)$} [string trim $row] -> pin limit value]} {
                lappend failures "max $check $value against $limit at $pin on net $name"
            } elseif {[string trim $row] ne "" && ![regexp {^(Pin\s|-+$)} [string trim $row]]} {
                error "timing: unparsed line in the slew report of net $name: $row"
            }
        }
    }
    puts "timing: $::env(MODE) $::env(CORNER) slew and capacitance checked on [llength $names] touched nets"

    # Worst slew on the touched nets, for the record
    set worst {0 "" ""}
    foreach name $names {
        foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
            set slew [get_property $pin slew_max]
            if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin] $name] }
        }
    }
    puts [format "timing: %s %s worst slew of touched nets %.1f ps at %s on net %s" $::env(MODE) $::env(CORNER) \
        {*}$worst]
}

foreach failure $failures { puts "timing: FAILED $::env(MODE) $::env(CORNER) $failure" }

# The mend step reads the failures from the log and repairs what it can, so its sessions end here
if {[info exists ::env(ECO_MEND)] && $::env(ECO_MEND) ne ""} {
    puts "timing: $::env(MODE) $::env(CORNER) session done, [llength $failures] failures"
    return
}
if {[llength $failures]} {
    error "timing: $::env(MODE) $::env(CORNER) [llength $failures] failures after the ECO, first: [lindex $failures 0]"
}
