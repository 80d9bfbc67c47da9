# Floorplan of eis_warp: die, macros, pins, taps, SoC rules, power grid and scan flops

source flow/settings.tcl
source flow/libraries.tcl
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_verilog $::env(NETLIST)
link_design eis_warp
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-6) * $grid}] }
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-6) * $grid}] }

# Cell and macro area, with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp $scan_flop_pattern [$master getName]]} {
        set twin [[ord::get_db] findMaster [regsub $scan_flop_pattern [$master getName] $scan_twin]]
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}

# Die of release 1.0, which the SoC's floorplan holds: 2:1, long edge south, 312.120 x 156.060 um
set m $core_margin
set die_height 156.06
set die_width [expr {2 * $die_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
puts [format "floorplan: cells %.1f um2 (%d flops as scan flops), macros %.1f um2, die %.3f x %.3f um, core %.1f um2, utilization %.2f%%" \
    $cell_area $flops $macro_area $die_width $die_height $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Cache stacks: row bank R is one stack, column banks 0 and 1 mirrored in its left column, 2 and 3 on the right.
# The left column faces its pins east and the right column west, into the channel between them.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $ram_master && [regexp $stack_pattern [$inst getName] -> row column]} {
        dict set banks $row $column $inst
    }
}
if {[llength [dict keys $banks]] != 4} { error "floorplan: found [dict size $banks] row banks of $ram_master, expected 4" }
set ram [[lindex [dict values [lindex [dict values $banks] 0]] 0] getMaster]
set ram_width [um [$ram getWidth]]
set ram_height [um [$ram getHeight]]
set right_offset [snap_up [expr {$ram_width + $channel_min}] $macro_grid_x]
set stack_width [expr {$right_offset + $ram_width}]
set stack_step [snap_up [expr {$stack_width + $stack_gap}] $macro_grid_x]
set stacks_width [expr {3 * $stack_step + $stack_width}]
set stacks_x [snap_down [expr {($core_lx + $core_ux - $stacks_width) / 2}] $macro_grid_x]
set upper_y [snap_down [expr {$core_uy - $ram_height}] $macro_grid_y]
set lower_y [expr {$upper_y - $stack_pitch_y}]
foreach row {0 1 2 3} {
    set left_x [expr {$stacks_x + $row * $stack_step}]
    set right_x [expr {$left_x + $right_offset}]
    foreach {column x y orientation} [list 0 $left_x $lower_y MY 1 $left_x $upper_y MY \
                                           2 $right_x $lower_y R0 3 $right_x $upper_y R0] {
        place_macro -macro_name [[dict get $banks $row $column] getName] -location [list $x $y] -orientation $orientation -exact
    }
}

# Matrix table in the north-west corner, mirrored so that its pins face east
set tables [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $table_master && [regexp $table_pattern [$inst getName]]} { set inst } else continue
}]
if {[llength $tables] != 1} { error "floorplan: found [llength $tables] instances of $table_master, expected 1" }
set table [lindex $tables 0]
set table_y [snap_down [expr {$core_uy - [um [[$table getMaster] getHeight]]}] $macro_grid_y]
place_macro -macro_name [$table getName] -location [list [snap_up $core_lx $macro_grid_x] $table_y] -orientation MY -exact
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Taps, with the rows cut back from the macros by the keep-out. Row pieces between stacks and between the
# two macros of a column are too short to hold a tap, so they are dropped and no cell goes there.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Pins
source flow/pins.tcl

# SoC rules, power grid and scan flops
source flow/soc_rules.tcl
source flow/pdn.tcl
source flow/scan_swap.tcl

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
