# Core clock skew and insertion delay at one corner, from the arrivals at the register clock pins

set skew_target 80.0
set insertion_target 350.0
set corner $::env(CORNER)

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
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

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

set faults {}
if {$root_loads > 64} { lappend faults "no tree: core_clk drives $root_loads pins directly" }
if {$skew > $skew_target} { lappend faults [format "skew %.1f ps over %.0f" $skew $skew_target] }
if {$latest > $insertion_target} { lappend faults [format "insertion %.1f ps over %.0f" $latest $insertion_target] }
puts [format "clock skew: %s: %d register clock pins, insertion %.1f to %.1f ps, skew %.1f ps (earliest %s, latest %s)" \
    $corner [llength $arrivals] $earliest $latest $skew $first_pin $last_pin]
if {[llength $faults]} {
    puts "clock skew: FAIL $corner: [join $faults {, }]"
    exit 1
}
puts "clock skew: PASS $corner"
