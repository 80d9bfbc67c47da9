# Pins in the fabric bridge's order on the south edge, ring and scan across the die from west to east

proc expand_ports {word} {
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $word -> name first last]} {
        set step [expr {$first <= $last ? 1 : -1}]
        set names {}
        for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$name\[$bit\]" }
        return $names
    }
    return [list $word]
}

set pin_groups {}
set partners {}
set file [open flow/pin_order.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set words [lassign $line edge group]
    set ports {}
    foreach word $words {
        lassign [split $word =] own partner
        set own [expand_ports $own]
        lappend ports {*}$own
        if {$partner ne ""} {
            foreach port $own other [expand_ports $partner] { dict set partners $port $other }
        }
    }
    dict set pin_groups $edge $group $ports
}
close $file

set m4_pitch 0.048
set m4_offset 0.012
set m5_pitch 0.048
set m5_offset 0.012
proc on_track {value offset pitch} { return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}] }
set pin_height {}

proc place_south {ports from to} {
    set count [llength $ports]
    set pitch [expr {$count > 1 ? floor(($to - $from) / ($count - 1) / $::m5_pitch) * $::m5_pitch : 0}]
    set start [on_track [expr {($from + $to - $pitch * ($count - 1)) / 2}] $::m5_offset $::m5_pitch]
    foreach port $ports {
        place_pin -pin_name $port -layer $::pin_layer_vertical -location [list $start 0] -force_to_die_boundary
        set start [expr {$start + $pitch}]
    }
}

# West and east pins share the track of their height, at least four tracks from any other pin of the edge.
proc place_side {port y} {
    set track [expr {round(($y - $::m4_offset) / $::m4_pitch)}]
    for {set step 0} {1} {incr step} {
        foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
            set free 1
            foreach used [dict values $::pin_height] {
                if {abs($used - $candidate) < 4} { set free 0; break }
            }
            if {$free} {
                dict set ::pin_height $port $candidate
                place_pin -pin_name $port -layer $::pin_layer_horizontal \
                    -location [list 0 [expr {$::m4_offset + $candidate * $::m4_pitch}]] -force_to_die_boundary
                return
            }
        }
    }
}

# South edge: AXI read in the west half, clock, reset and frame pins in the centre, AXI write in the east half
set centre_x [expr {($core_lx + $core_ux) / 2}]
set west_from [expr {$core_lx + $south_pin_margin}]
set west_to [expr {$centre_x - $centre_pin_gap / 2}]
set east_from [expr {$centre_x + $centre_pin_gap / 2}]
set east_to [expr {$core_ux - $south_pin_margin}]
set south [dict get $pin_groups south]
place_south [concat [dict get $south ar] [dict get $south r]] $west_from $west_to
place_south [dict get $south clock] [expr {$centre_x - 1.5}] [expr {$centre_x + 1.5}]
place_south [concat [dict get $south aw] [dict get $south w] [dict get $south b]] $east_from $east_to

# West edge: ring below the matrix table, test controls below the ring, one scan input for each band of chains
set core_height [expr {$core_uy - $core_ly}]
set west [dict get $pin_groups west]
set y [expr {$core_ly + 0.60 * $core_height}]
foreach port [dict get $west ring] {
    place_side $port $y
    set y [expr {$y + 1.0}]
}
set y [expr {$core_ly + 0.50 * $core_height}]
foreach port [dict get $west test] {
    place_side $port $y
    set y [expr {$y + 1.0}]
}
set scan_ports [dict get $west scan]
set band 0
foreach port $scan_ports {
    place_side $port [expr {$core_ly + ($band + 0.5) * $core_height / [llength $scan_ports]}]
    incr band
}

# East edge: each output at its west partner's height
foreach group [dict values [dict get $pin_groups east]] {
    foreach port $group {
        set y [expr {$m4_offset + [dict get $pin_height [dict get $partners $port]] * $m4_pitch}]
        place_pin -pin_name $port -layer $pin_layer_horizontal -location [list $die_width $y] -force_to_die_boundary
    }
}
