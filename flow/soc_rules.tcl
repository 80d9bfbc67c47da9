# SoC rules that tighten the kit: reserved upper tracks, clock trunk rule, padding of wide cells

# Every fourth M6 and M7 track stays free for the SoC's routing, over the whole die.
# The first track of each group of four is the reserved one; the power grid places its via stacks between them.
set die [$block getDieArea]
foreach name $reserved_track_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [$block findTrackGrid $layer]
    set half [expr {[$layer getWidth] / 2}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set reserved 0
    for {set index 0} {$index < [llength $tracks]} {incr index $reserved_track_period} {
        set at [lindex $tracks $index]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            odb::dbObstruction_create $block $layer [$die xMin] [expr {$at - $half}] [$die xMax] [expr {$at + $half}]
        } else {
            odb::dbObstruction_create $block $layer [expr {$at - $half}] [$die yMin] [expr {$at + $half}] [$die yMax]
        }
        incr reserved
    }
    puts "soc rules: $reserved of [llength $tracks] $name tracks reserved"
}

# Clock trunks: double spacing at minimum width on M6 and M7, whose width table (0.032, 0.16, 0.288 um) has no
# double width. The tree stage assigns the rule to the nets above the leaves.
set widths {}
set spacings {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend widths [$layer getName] *1
    lappend spacings [$layer getName] [expr {[$layer getName] in $clock_trunk_layers ? "*2" : "*1"}]
}
create_ndr -name $clock_trunk_rule -width $widths -spacing $spacings
