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
set tech [ord::get_db_tech]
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

# Edits: new nets on the spare outputs, spare inputs moved off their tie nets, changed registers' D pins
set edits [open $::env(EDITS)]
set touched [dict create]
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
        if {[$block findNet $net_name] eq "NULL"} { error "eco: no net $net_name to reroute" }
        dict set touched $net_name 1
    } elseif {[string trim $line] ne ""} {
        error "eco: unknown edit: $line"
    }
}
close $edits
foreach object [lsort -unique $held] { $object setDoNotTouch 1 }
puts "eco: $connections pins connected, [dict size $touched] nets to reroute"

# Routes of the touched nets from the scratch session of flow/eco_route.tcl, read from its DEF. A net
# with a branch there keeps its old wire, which reaches a held layer, and the branch's wire is added to it.
set routes [dict create]
set reading 0
set current ""
set handle [open $::env(ROUTES)]
while {[gets $handle line] >= 0} {
    if {!$reading} {
        set reading [string match "NETS *" $line]
        continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
        set current [expr {[dict exists $touched $name] || [string match *_eco_branch $name] ? $name : ""}]
        if {$current ne ""} { dict set routes $current {} }
    }
    if {$current ne "" && [regexp {^\s*(?:\+ ROUTED|NEW) (.*?)\s*;?\s*$} $line -> path]} {
        dict lappend routes $current $path
    }
}
close $handle

set encoder [odb::dbWireEncoder]
set branches 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {[dict exists $routes ${name}_eco_branch]} {
        set paths [dict get $routes ${name}_eco_branch]
        $encoder append $wire
        incr branches
    } else {
        if {![dict exists $routes $name]} { error "eco: no route of $name in $::env(ROUTES)" }
        set paths [dict get $routes $name]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        if {[llength $paths] == 0} continue
        $encoder begin [odb::dbWire_create $net]
    }
    foreach path $paths {
        if {![regexp {^(\S+) (?:TAPER )?\( (-?\d+) (-?\d+) \) (.*)$} $path -> layer_name x y rest]} {
            error "eco: route of $name not read: $path"
        }
        $encoder newPath [$tech findLayer $layer_name] ROUTED
        $encoder addPoint $x $y
        if {[regexp {^\( (\*|-?\d+) (\*|-?\d+) \)$} $rest -> next_x next_y]} {
            $encoder addPoint [expr {$next_x eq "*" ? $x : $next_x}] [expr {$next_y eq "*" ? $y : $next_y}]
        } elseif {[regexp {^RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$} $rest -> x_min y_min x_max y_max]} {
            $encoder addRect $x_min $y_min $x_max $y_max
        } elseif {[regexp {^\S+$} $rest] && [$tech findVia $rest] ne "NULL"} {
            $encoder addTechVia [$tech findVia $rest]
        } else {
            error "eco: route of $name not read: $path"
        }
    }
    $encoder end
}
puts "eco: routes of [dict size $touched] touched nets taken, $branches of them as a branch on their old wire"

# The router's own check of the whole layout, the held wires included
detailed_route -check_only -output_drc $::env(OUT_DIR)/route_drc.rpt -verbose 0
set violations [detailed_route_num_drvs]
puts "eco: $violations violations on the final layout"
if {$violations > 0} { error "eco: $violations violations on the final layout, listed in $::env(OUT_DIR)/route_drc.rpt" }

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
