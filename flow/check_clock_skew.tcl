# Core clock skew and insertion delay at one corner, from the arrivals at the register clock pins

set skew_target 80.0
set insertion_target 350.0
set corner $::env(CORNER)
set parasitics $::env(CLOCK_PARASITICS)
if {$parasitics ni {extracted estimated}} { error "clock skew: CLOCK_PARASITICS is $parasitics, not extracted or estimated" }

foreach lib $::env(CORNER_LIBS) {
    if {![file exists $lib]} { error "clock skew: missing Liberty file $lib" }
    read_liberty $lib
}
set database $::env(CLOCK_DB)
if {![file exists $database]} { error "clock skew: missing database $database" }
if {[file extension $database] eq ".def"} {
    foreach lef $::env(LEFS) { read_lef $lef }
    read_def $database
} else {
    read_db $database
}

# Wires
if {$parasitics eq "extracted"} {
    set spef $::env(CLOCK_SPEF)
    if {![file exists $spef]} { error "clock skew: missing SPEF $spef of $database" }
    read_spef $spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A clock net that the SPEF leaves out would be timed as a bare pin load, so every one must be annotated
if {$parasitics eq "extracted"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set unannotated {}
    foreach line [split $report "\n"] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} continue
        if {![regexp {^\s+(\S+)$} $line -> pin]} { error "clock skew: unparsed line in the annotation report: $line" }
        dict set unannotated $pin 1
    }
    set bare {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set sta_net [get_nets -quiet [$net getName]]
        if {![llength $sta_net]} { error "clock skew: no timing net for clock net [$net getName]" }
        set drivers [concat [get_pins -quiet -of_objects $sta_net -filter "direction == output"] \
            [get_ports -quiet -of_objects $sta_net -filter "direction == input"]]
        foreach driver $drivers {
            if {[dict exists $unannotated [get_full_name $driver]]} { lappend bare [$net getName] }
        }
    }
    if {[llength $bare]} {
        puts "clock skew: FAIL $corner: [llength $bare] clock nets have no parasitics in $spef: [lrange $bare 0 7]"
        exit 1
    }
}

# A tree has a root that drives a few buffers, not the registers themselves
set root_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"]]

set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { error "clock skew: no arrival at [get_full_name $pin]" }
    lappend arrivals [list $arrival [get_full_name $pin]]
}
if {[llength $arrivals] == 0} { error "clock skew: no register clock pin on core_clk" }
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest first_pin
lassign [lindex $arrivals end] latest last_pin
set skew [expr {$latest - $earliest}]

# Every arrival, for a comparison of two layouts
if {[info exists ::env(CLOCK_ARRIVALS)] && $::env(CLOCK_ARRIVALS) ne ""} {
    set file [open $::env(CLOCK_ARRIVALS) w]
    foreach item $arrivals { puts $file [format "%s %.2f" [lindex $item 1] [lindex $item 0]] }
    close $file
}

set faults {}
if {$root_loads > 64} { lappend faults "no tree: core_clk drives $root_loads pins directly" }
if {$skew > $skew_target} { lappend faults [format "skew %.1f ps over %.0f" $skew $skew_target] }
if {$latest > $insertion_target} { lappend faults [format "insertion %.1f ps over %.0f" $latest $insertion_target] }
puts [format "clock skew: %s on %s wires: %d register clock pins, insertion %.1f to %.1f ps, skew %.1f ps (earliest %s, latest %s)" \
    $corner $parasitics [llength $arrivals] $earliest $latest $skew $first_pin $last_pin]
if {[llength $faults]} {
    puts "clock skew: FAIL $corner: [join $faults {, }]"
    exit 1
}
puts "clock skew: PASS $corner"
