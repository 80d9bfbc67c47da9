# Routes of a metal-only ECO's touched nets, in a scratch design read from the base's final DEF

source flow/settings.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
# The router takes special wires as fixed, so every wire that must stay is turned into one. The design is
# read from the DEF because the same conversion on a design read from the .odb crashes.
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set started [clock seconds]

set edits [open $::env(EDITS)]
set lines [split [read $edits] "\n"]
close $edits
set touched [dict create]
foreach line $lines {
    if {[regexp {^reroute (\S+)$} $line -> name]} { dict set touched $name 1 }
}

# Shapes on a held layer, vias included
proc held_layer_shape {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
        set names [list [[$shape getTechLayer] getName]]
    }
    foreach name $names {
        if {$name in $::eco_held_layers} { return 1 }
    }
    return 0
}

# Wires of a net as special wires of its own, less the vias from M1 inside the box skip (x, y, x, y)
proc hold_wire {net skip} {
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    set swire [odb::dbSWire_create $net ROUTED]
    $::itr begin $wire
    while {[$::itr next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            if {$via eq "NULL"} { set via [$::shape getVia] }
            lassign [$::shape getViaXY] x y
            if {$skip ne "" && [[$via getBottomLayer] getName] eq "M1"} {
                lassign $skip x_min y_min x_max y_max
                if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} continue
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$::shape getBox]
            odb::dbSBox_create $swire [$::shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]

# Touched nets with wire on a held layer keep all of it. Their new pins are routed as a branch net, from
# the old pin nearest to them; in the final database that branch joins the net's old wire.
set upper [dict create]
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
        if {[held_layer_shape $shape]} {
            dict set upper $name [$net getITerms]
            break
        }
    }
}

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    hold_wire $net ""
    $net setSpecial
    incr held
}
puts "eco: $held other nets held as special wires"

# Edits, inside an incremental global route so that the touched nets get guides
set_routing_layers -signal $eco_route_layers
global_route
global_route -start_incremental
foreach line $lines {
    if {[regexp {^net (\S+)$} $line -> name]} {
        odb::dbNet_create $block $name
    } elseif {[regexp {^connect (\S+) (\S+) (\S+)$} $line -> inst_name pin net_name]} {
        set iterm [[$block findInst $inst_name] findITerm $pin]
        if {[dict exists $upper $net_name]} { set net_name ${net_name}_eco_branch }
        set old [$iterm getNet]
        if {$old ne "NULL" && [dict exists $upper [$old getName]]} {
            error "eco: $inst_name/$pin leaves [$old getName], whose wire on [join $eco_held_layers /] must stay"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        $iterm disconnect
        $iterm connect $net
    }
}

dict for {name old_pins} $upper {
    set net [$block findNet $name]
    set branch [$block findNet ${name}_eco_branch]
    if {$branch eq "NULL"} {
        hold_wire $net ""
        $net setSpecial
        odb::dbNet_create $block ${name}_eco_branch
        puts "eco: $name held on all layers, no new pin"
        continue
    }
    set new_pins [$branch getITerms]
    set target [[lindex $new_pins 0] getBBox]
    set nearest ""
    foreach pin $old_pins {
        set box [$pin getBBox]
        set distance [expr {abs([$box xCenter] - [$target xCenter]) + abs([$box yCenter] - [$target yCenter])}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $pin
            set best $distance
        }
    }
    set box [$nearest getBBox]
    hold_wire $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $net setSpecial
    $nearest disconnect
    $nearest connect $branch
    puts "eco: $name held on all layers, branch to [llength $new_pins] new pins from [[$nearest getInst] getName]/[[$nearest getMTerm] getName]"
}

# Routes of the touched nets, below the held layers
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations violations left by the router"
if {$violations > 0} { error "eco: the router left $violations violations, listed in $::env(OUT_DIR)/route_drc.rpt" }
write_def $::env(OUT_ROUTES)
puts [format "eco: routes %d s" [expr {[clock seconds] - $started}]]
