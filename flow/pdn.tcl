# Power grid: M1 and M2 rails, M5 straps over rails and macro pins, M8 and M9 mesh joined to M5 by via stacks

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The via stacks from M5 to M8 pass M7 at the M5 straps and M6 at the M8 straps. Both straps are centred
# between two reserved tracks, so that the stacks' M6 and M7 metal stays clear of the reserved tracks.
proc reserved_tracks {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [$::block findTrackGrid $layer]
    set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set first [um [lindex $tracks 0]]
    return [list $first [expr {[um [lindex $tracks $::reserved_track_period]] - $first}]]
}
proc free_band_offset {name grid_start width minimum} {
    lassign [reserved_tracks $name] first period
    set centre [expr {$first + $period / 2}]
    while {$centre - $width / 2 - $grid_start < $minimum} { set centre [expr {$centre + $period}] }
    return [expr {$centre - $grid_start}]
}
set m8_offset [free_band_offset M6 $core_ly $mesh_strap_width 0.5]

# Pin channels of the cache stacks, less the macro halo, which cuts any core strap that enters it
set channels {}
dict for {row columns} $banks {
    set boxes [lmap column {0 1 2 3} { [dict get $columns $column] getBBox }]
    set left [um [[lindex $boxes 0] xMax]]
    set right [um [[lindex $boxes 2] xMin]]
    set bottom [um [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]]
    set top [um [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
    lappend channels [list [expr {$left + $macro_halo}] [expr {$right - $macro_halo}] $bottom $top]
}

# Core M5 straps: the stack step is no multiple of the strap pitch, so a strap can meet a macro's halo in one
# channel and be cut along the stack, as the east VDD strap of row bank 2's channel was in release 1.1. Of the
# offsets on the free bands, take the one that leaves two whole pairs in every channel, farthest from the halos.
proc channel_margin {offset channels} {
    set pair [expr {2 * $::m5_strap_width + $::m5_strap_spacing}]
    set margin $::m5_strap_pitch
    foreach channel $channels {
        lassign $channel low high
        set first [expr {$::core_lx + $offset - $::m5_strap_width / 2}]
        set first [expr {$first + ceil(($low - $first) / $::m5_strap_pitch - 1e-6) * $::m5_strap_pitch}]
        set last [expr {$first + $::m5_strap_pitch}]
        set margin [expr {min($margin, $first - $low, $high - $last - $pair)}]
    }
    return $margin
}
set band [lindex [reserved_tracks M7] 1]
set m5_offset [free_band_offset M7 $core_lx $m5_strap_width 0.5]
set best_margin [channel_margin $m5_offset $channels]
for {set step 1} {$step * $band < $m5_strap_pitch - 1e-6} {incr step} {
    set offset [expr {$m5_offset + $step * $band}]
    set margin [channel_margin $offset $channels]
    if {$margin > $best_margin + 1e-6} {
        set best_offset $offset
        set best_margin $margin
    }
}
if {$best_margin < 0} { error "power grid: no M5 strap offset leaves two whole pairs in every cache channel" }
if {[info exists best_offset]} { set m5_offset $best_offset }
puts [format "power grid: M5 strap offset %.3f um, %.3f um from the pairs to the halo in the tightest channel" $m5_offset $best_margin]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch \
    -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -spacing $mesh_strap_spacing -pitch $m8_strap_pitch \
    -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -spacing $mesh_strap_spacing -pitch $m9_strap_pitch \
    -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# One cut wide on M6 and M7, and V6 cuts 78 nm apart, since the kit's deck rejects the default arrays there.
add_pdn_connect -grid core -layers {M5 M8} -max_rows 1 -max_columns 1 -cut_pitch 0.078
# M8 to M9 cuts at 114 nm, which the GDS check needs.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: their M4 supply pins take the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}

# Cache macros: each draws 2 mW through its M4 pins, which are 0.096 um wide, so at the core grid's strap
# pitch the current runs far along one pin before it meets a strap. Each gets a grid of its own with M5
# straps at a fine pitch, centred between reserved M7 tracks like the core's, and stacks up to the M8 mesh.
# The halo keeps the core's straps off the pin edges only: above and below, they run on to the macro and
# reach the rails beside it, which a halo there would leave without a via.
set macro_index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master} continue
    set left [um [[$inst getBBox] xMin]]
    set grid_name cache_macro_[incr macro_index]
    define_pdn_grid -name $grid_name -voltage_domains CORE -macro -instances [list "^[string map {. \\.} [$inst getName]]\$"] \
        -halo [list $macro_halo 0 $macro_halo 0]
    add_pdn_stripe -grid $grid_name -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
        -pitch $macro_m5_strap_pitch -offset [free_band_offset M7 $left $m5_strap_width 0.2]
    add_pdn_connect -grid $grid_name -layers {M4 M5}
    add_pdn_connect -grid $grid_name -layers {M5 M8} -max_rows 1 -max_columns 1 -cut_pitch 0.078
}
if {$macro_index != 16} { error "power grid: $macro_index cache macros found, expected 16" }

# Grid with the reserved M6 tracks unblocked
# pdngen judges a stack by the whole crossing of its two straps, which a reserved M6 track always cuts under
# a mesh strap. With the tracks blocked it drops every stack from M5 to M8 and mends the grid with narrow M8
# straps off the free bands, so the M6 blockages are lifted while it runs and put back after. The M7 ones
# stay, since the M5 straps lie between them.
set reserved_m6 {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    lappend reserved_m6 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
}
set failed_vias [file rootname $::env(OUT_DB)]_failed_vias.rpt
file delete $failed_vias
pdngen -failed_via_report $failed_vias
set m6 [[ord::get_db_tech] findLayer M6]
foreach box $reserved_m6 { odb::dbObstruction_create $block $m6 {*}$box }

# Every cache channel must hold two whole M5 straps of each supply along its macros
foreach net {VDD VSS} {
    foreach channel $channels {
        lassign $channel low high bottom top
        set whole 0
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
                if {[um [$box xMin]] >= $low && [um [$box xMax]] <= $high && [um [$box yMin]] <= $bottom && [um [$box yMax]] >= $top} {
                    incr whole
                }
            }
        }
        if {$whole < 2} { error [format "power grid: %s has %d whole M5 straps in the channel from %.3f to %.3f um" $net $whole $low $high] }
    }
}

# Every crossing of an M5 and an M8 strap must hold its stack
if {[file exists $failed_vias]} {
    set stream [open $failed_vias]
    set missing [regexp -all {M5 -> M8} [read $stream]]
    close $stream
    if {$missing > 0} { error "power grid: $missing via stacks from M5 to M8 could not be made, listed in $failed_vias" }
}
