# Metal-only ECO on a final database: the spare connections of flow/eco_patch.py, routes of the touched nets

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

set block [ord::get_db_block]
set started [clock seconds]

# Every cell and its place, to prove at the end that the change is one of metal alone
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set places_before [cell_places $block]

# Layers and capacity as in the routing stage, with the clock nets above the leaves on the trunk layers
set_routing_layers -signal $signal_layers -clock [join $clock_trunk_layers -]
foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
source flow/clock_nets.tcl
route_nets_on_layers [clock_trunk_nets] [join $clock_trunk_layers -]

global_route -start_incremental

# Edits: new nets on the spare outputs, spare inputs moved off their tie nets, changed registers' D pins
set edits [open $::env(EDITS)]
set reroute {}
set held {}
set connections 0
foreach line [split [read $edits] "\n"] {
    if {[regexp {^net (\S+)$} $line -> name]} {
        if {[$block findNet $name] ne "NULL"} { error "eco: net $name already exists" }
        odb::dbNet_create $block $name
    } elseif {[regexp {^connect (\S+) (\S+) (\S+)$} $line -> inst_name pin net_name]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "eco: no cell $inst_name" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: no pin $pin on $inst_name" }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "eco: no net $net_name" }
        # Spares and their tie nets are dont_touch, which bars any change of connection; the flag is
        # lifted for the edit and set again below, so that no later repair takes a used spare.
        set old [$iterm getNet]
        foreach object [list $inst $old $net] {
            if {$object ne "NULL" && [$object isDoNotTouch]} {
                $object setDoNotTouch 0
                lappend held $object
            }
        }
        $iterm disconnect
        $iterm connect $net
        incr connections
    } elseif {[regexp {^reroute (\S+)$} $line -> net_name]} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "eco: no net $net_name to reroute" }
        lappend reroute $net
    } elseif {[string trim $line] ne ""} {
        error "eco: unknown edit: $line"
    }
}
close $edits
foreach object [lsort -unique $held] { $object setDoNotTouch 1 }
puts "eco: $connections pins connected, [llength $reroute] nets to reroute"

# The touched nets lose their wires and are routed again; the router keeps every other wire it can
set destroyed 0
foreach net $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: wires of $destroyed nets destroyed"
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion.rpt
# Every other net is dont_touch through the detailed route, which makes the router move fewer of them
# to make way (on the trial 43 nets against 94), though not none: 33 of the 43 were clock nets.
set rerouted [dict create]
foreach net $reroute { dict set rerouted [$net getName] 1 }
set kept {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $rerouted [$net getName]]} continue
    $net setDoNotTouch 1
    lappend kept $net
}
puts "eco: [llength $kept] other nets dont_touch during the detailed route"
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -verbose 1
foreach net $kept { $net setDoNotTouch 0 }
set violations [detailed_route_num_drvs]
puts "eco: $violations violations left by the router"
if {$violations > 0} { error "eco: the router left $violations violations, listed in $::env(OUT_DIR)/route_drc.rpt" }

# No cell added, removed, resized, moved or turned, fill included
set places_after [cell_places $block]
set differences 0
dict for {name place} $places_before {
    if {![dict exists $places_after $name]} {
        puts "eco: cell $name removed"
        incr differences
    } elseif {[dict get $places_after $name] ne $place} {
        puts "eco: cell $name changed from $place to [dict get $places_after $name]"
        incr differences
    }
}
dict for {name place} $places_after {
    if {![dict exists $places_before $name]} {
        puts "eco: cell $name added"
        incr differences
    }
}
if {$differences > 0} { error "eco: $differences cells differ from the base layout" }
puts "eco: [dict size $places_after] cells, none added, removed, resized or moved"
report_wire_length -summary -detailed_route

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)

# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
foreach {layer resistance} $supply_layer_resistance { set_layer_rc -layer $layer -resistance $resistance }
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
puts [format "eco: layout step %d s" [expr {[clock seconds] - $started}]]
