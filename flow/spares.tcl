# Spare cells in clusters over the rows, after global placement and before the scan chains are stitched.
# Cluster sites sit on a diamond lattice over every row, so each place a register can take lies within
# spare_site_reach of one, whatever the placer does; sites are added where rows run out near macros.
# The legalizer then takes the clusters as it takes any other cell, padding included.

set spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}

# Sample points on every few row heights, over every piece of row at that height
set heights [lsort -real -unique [lmap row $spare_rows { lindex $row 2 }]]
set sampled {}
foreach height $heights index [lsearch -all $heights *] {
    if {$index % $spare_sample_rows == 0} { dict set sampled $height 1 }
}
set samples {}
foreach row $spare_rows {
    lassign $row xlo xhi ylo yhi
    if {![dict exists $sampled $ylo]} continue
    for {set x [expr {$xlo + $spare_sample_step / 2}]} {$x < $xhi} {set x [expr {$x + $spare_sample_step}]} {
        lappend samples [list $x [expr {($ylo + $yhi) / 2}]]
    }
}
if {![llength $samples]} { error "spares: no rows to sample" }

# Lattice sites moved onto the nearest sample, and dropped where no row lies within half the pitch
set core [$block getCoreArea]
set pitch [expr {2.0 * $spare_site_reach}]
set sites {}
set line 0
for {set y [expr {[um [$core yMin]] + $spare_site_reach / 2}]} {$y < [um [$core yMax]]} {set y [expr {$y + $spare_site_reach}]} {
    set offset [expr {($line % 2) * $spare_site_reach}]
    for {set x [expr {[um [$core xMin]] + $spare_site_reach / 2 + $offset}]} {$x < [um [$core xMax]]} {set x [expr {$x + $pitch}]} {
        set best ""
        set best_distance $pitch
        foreach sample $samples {
            lassign $sample sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $sample
            }
        }
        if {$best ne "" && $best_distance <= $spare_site_reach} { lappend sites $best }
    }
    incr line
}

# Distance from each sample to its nearest site; sites are added at the farthest sample until all are in reach
set nearest {}
foreach sample $samples {
    lassign $sample sx sy
    set best 1e9
    foreach site $sites {
        lassign $site x y
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best} { set best $distance }
    }
    lappend nearest $best
}
while 1 {
    set worst 0.0
    set worst_index -1
    set index 0
    foreach distance $nearest {
        if {$distance > $worst} {
            set worst $distance
            set worst_index $index
        }
        incr index
    }
    if {$worst <= $spare_site_reach} break
    set site [lindex $samples $worst_index]
    lappend sites $site
    lassign $site x y
    set updated {}
    foreach sample $samples distance $nearest {
        lassign $sample sx sy
        set new [expr {abs($sx - $x) + abs($sy - $y)}]
        lappend updated [expr {min($distance, $new)}]
    }
    set nearest $updated
}

# Clusters near the ring clock's registers also get a flop on that clock
set ring_box {}
foreach register [all_registers -clock [get_clocks $spare_ring_clock] -cells] {
    set inst [sta::sta_to_db_inst $register]
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    if {![llength $ring_box]} {
        set ring_box [list $x $y $x $y]
    } else {
        lassign $ring_box xlo ylo xhi yhi
        set ring_box [list [expr {min($xlo, $x)}] [expr {min($ylo, $y)}] [expr {max($xhi, $x)}] [expr {max($yhi, $y)}]]
    }
}
if {![llength $ring_box]} { error "spares: no register on $spare_ring_clock" }

# The cells: every input on the cluster's tie cell, outputs open, flops on the root clock net and the scan enable
set db [ord::get_db]
set core_clock_net [[$block findBTerm $spare_core_clock] getNet]
set ring_clock_net [[$block findBTerm $spare_ring_clock] getNet]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set counts {}
set area 0.0
set cluster 0
foreach site [lsort -real -index 0 [lsort -real -index 1 $sites]] {
    lassign $site site_x site_y
    set name [format "%s%03d" $spare_prefix $cluster]
    set kinds $spare_kinds
    lassign $ring_box xlo ylo xhi yhi
    if {$site_x >= $xlo - $spare_ring_margin && $site_x <= $xhi + $spare_ring_margin
        && $site_y >= $ylo - $spare_ring_margin && $site_y <= $yhi + $spare_ring_margin} {
        lappend kinds ring_flop $spare_flop_master
    }
    lappend kinds tie $spare_tie_master
    set low [odb::dbNet_create $block "${name}_low"]
    set column 0
    set offset_x 0.0
    foreach {kind master_name} $kinds {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no master $master_name" }
        set inst [odb::dbInst_create $block $master "${name}_$kind"]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            switch -- [$mterm getIoType] {
                INPUT {
                    if {$pin eq "CLK"} {
                        $iterm connect [expr {$kind eq "ring_flop" ? $ring_clock_net : $core_clock_net}]
                    } elseif {$pin eq "SE"} {
                        $iterm connect $scan_enable_net
                    } elseif {$pin ne "SI"} {
                        $iterm connect $low
                    }
                }
                OUTPUT { if {$pin eq $spare_tie_pin} { $iterm connect $low } }
            }
        }
        set row [expr {$column % 2}]
        $inst setLocation [expr {round(($site_x + $offset_x) * $dbu)}] [expr {round(($site_y + $row * 0.27) * $dbu)}]
        $inst setPlacementStatus PLACED
        if {$row == 1} { set offset_x [expr {$offset_x + [um [$master getWidth]]}] }
        incr column
        if {$kind ni {flop ring_flop}} { $inst setDoNotTouch 1 }
        dict incr counts $master_name
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    $low setDoNotTouch 1
    incr cluster
}
global_connect
puts [format "spares: %d clusters, %d cells, %.1f um2, ring box %s" $cluster [::tcl::mathop::+ {*}[dict values $counts]] $area \
    [lmap value $ring_box { format %.1f $value }]]
dict for {master count} $counts { puts "spares: $count $master" }
