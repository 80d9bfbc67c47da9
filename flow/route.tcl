# Routing of eis_warp: global routes judged for overflow and timing, repairs on them, then detailed routes

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
source flow/reports.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Layers and capacity. The lower layers keep room for pin access between the padded cells.
set_routing_layers -signal $signal_layers -clock [join $clock_trunk_layers -]
foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
# The clock range above reaches only nets with no clock pin of a register or macro, so the nets into the
# clock gates would take the signal layers. Every net above the leaves is held to the trunk layers by name.
source flow/clock_nets.tcl
set trunk_nets [clock_trunk_nets]
route_nets_on_layers $trunk_nets [join $clock_trunk_layers -]
puts "route: [llength $trunk_nets] clock nets above the leaves held to [join $clock_trunk_layers -]"

# Global routes: an overflow stops the stage here, with the congestion report written
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt -verbose
report_wire_length -summary -global_route
estimate_parasitics -global_routing
# The constraints again, so that the port budgets count from the arrivals on routed clock wires
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_corners global_route
report_trees global_route

# Repairs on the global routes, routed again where cells changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
set_dont_use $hold_delay_cells

# Leakage recovery after the last setup repair. Every SLVT cell goes back to its LVT twin, from the most
# setup slack down, and stays there if the worst path through it keeps the setup margin. An LVT cell is
# only slower, so hold slack grows, and the pins are the same, so nothing needs placing again. The scan
# flops come from the scan swap and are barred from repair, so they are freed for the swap alone. Spares
# keep their flavor.
proc output_slack {inst} {
    set worst ""
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}
unset_dont_use {SDF*}
set candidates {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![string match *_SL $master] || [string match ${spare_prefix}* [get_full_name $inst]]} continue
    set twin [lindex [get_lib_cells -quiet */[regsub {_SL$} $master _L]] 0]
    set slack [output_slack $inst]
    if {$twin eq "" || $slack eq "" || $slack < $setup_margin} continue
    lappend candidates [list $slack $inst $master $twin]
}
set returned 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst master twin
    replace_cell $inst $twin
    if {[output_slack $inst] < $setup_margin} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
    } else {
        incr returned
    }
}
set_dont_use $dont_use_cells
puts [format "route: %d of %d SLVT cells with %.0f ps of setup slack or more returned to LVT" \
    $returned [llength $candidates] $setup_margin]
repair_timing -recover_power 100 -setup_margin $setup_margin
report_corners recovered

source flow/padding.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corners repaired
report_checks -path_delay max -corner $slow_corner -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner $fast_corner -group_path_count 3 -digits 1

# Detailed routes only on a layout that is near its timing: far from it, the route would be wasted
set worst [worst_slack -max -corner $slow_corner]
if {$worst < $route_setup_floor} {
    error [format "route: setup at %s misses by %.1f ps on global routes, more than the %.1f ps that detailed routing may recover" \
        $slow_corner [expr {-$worst}] [expr {-$route_setup_floor}]]
}
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations left by the router"
if {$violations > 0} { error "route: the router left $violations violations, listed in $::env(OUT_DIR)/route_drc.rpt" }
report_wire_length -summary -detailed_route

# The kit's technology LEF has no antenna rules, so there is nothing to check or repair

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
