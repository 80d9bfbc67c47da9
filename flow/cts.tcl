# Clock trees of eis_warp: core tree from the south pin, ring tree from the west pin, macros on the register leaves

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
source flow/reports.tcl
read_db $::env(IN_DB)
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform prices clock wire at 51 ohm/um; the leaves run on M2 to M5, the trunks above at less.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A buffer behind every input port, so that no port drives logic straight. The test mode input is held
# by case analysis in this mode, which the port buffering passes over, so it gets its buffer by name.
buffer_ports -inputs -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net $test_mode_port -buffer_name port_buffer -net_name port_net

# Outputs come from registers, buffers or inverters, except those that logic drives (the AXI valids that
# the reset port gates): each of those gets a buffer in front of its port
foreach port [get_ports -filter "direction == output"] {
    set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    set master [get_lib_cells -of_objects [get_cells -of_objects $driver]]
    if {[get_property $master is_sequential] || [get_property $master is_buffer] || [get_property $master is_inverter]} {
        continue
    }
    set name [get_full_name $port]
    insert_buffer -buffer_cell $port_buffer -net [get_full_name [get_nets -of_objects $port]] \
        -buffer_name ${name}_buffer -net_name ${name}_net
}

# Trunks on M6 and M7, leaves below
set_routing_layers -signal $signal_layers -clock [join $clock_trunk_layers -]

# The macros come off the tree while it is built, so that it balances the registers alone.
# They are hung on its register leaves afterwards.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $macro_clock_pin]
    lappend macros $inst [[$pin getNet] getName]
    $pin disconnect
}
puts "clock tree: [expr {[llength $macros] / 2}] macro clock pins taken off the tree"

# Both trees
source flow/padding.tcl
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers -no_inverters -apply_ndr none \
    -max_skew $tree_max_skew -max_sink_slew $tree_sink_slew \
    -sink_clustering_size $leaf_cluster_size -sink_clustering_max_diameter $leaf_cluster_diameter
report_cts

# Register leaves of a clock that no clock gate lies in front of, found from the port through the tree's buffers
proc free_leaves {clock} {
    set leaves {}
    set nets [list [[ord::get_db_block] findNet $clock]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set leaf 0
        foreach pin [$net getITerms] {
            if {[$pin getIoType] ne "INPUT"} continue
            set inst [$pin getInst]
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell ne "" && [get_property $cell is_buffer]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$pin getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [[$inst getMaster] getName]]
                      && ![[$inst getMaster] isBlock]} {
                set leaf 1
            }
        }
        if {$leaf} { lappend leaves $net }
    }
    return $leaves
}

# Net in front of the clock gate of the register that drives a macro's pin, if that register is gated:
# the pin's driver is traced back through buffers and inverters to a register, and its clock net up
# through the tree's buffers to a clock gate
proc gated_writer_feed {inst pin_name} {
    set net [[$inst findITerm $pin_name] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver [$pin getInst] } }
        if {$driver eq ""} { return "" }
        set clock [$driver findITerm CLK]
        if {$clock ne "NULL"} break
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL"} { return "" }
    set net [$clock getNet]
    while {1} {
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver [$pin getInst] } }
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return [[$driver findITerm CLK] getNet] }
        if {[$driver findITerm A] eq "NULL"} { return "" }
        set net [[$driver findITerm A] getNet]
    }
}

# Each macro gets a leaf buffer of its own beside its clock pin, fed from the net that feeds the nearest
# free leaf buffer, so that it is clocked at the level of the registers around it. Hung on that leaf
# itself, the upper macro of a stack sat 40 to 60 um of wire away and was clocked up to 80 ps late. Where
# a macro's write data come from gated registers, as the matrix table's do, it is fed from the net in front
# of their clock gate instead: beside a free leaf 75 um away, the table was clocked 25 ps after its write
# registers at FF, and its write pins took 500 hold buffers.
foreach {inst clock} $macros {
    set pin [$inst findITerm $macro_clock_pin]
    lassign [$pin getAvgXY] found x y
    set feed [gated_writer_feed $inst $macro_write_pin]
    if {$feed eq ""} {
        set best ""
        foreach net [free_leaves $clock] {
            foreach driver [$net getITerms] {
                if {[$driver getIoType] ne "OUTPUT"} continue
                lassign [$driver getAvgXY] found dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$best eq "" || $distance < $nearest} { set best $driver; set nearest $distance }
            }
        }
        if {$best eq ""} { error "clock tree: no free leaf of $clock for [$inst getName]" }
        set feed [[[$best getInst] findITerm A] getNet]
    }
    $pin connect $feed
    set box [$inst getBBox]
    set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? $macro_buffer_offset : -$macro_buffer_offset}]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list [$inst getName]/$macro_clock_pin] \
        -location [list [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_macro -net_name clknet_macro
    puts "clock tree: [$inst getName] on [$feed getName]"
}

# Trunk rule on every clock net above the leaves (flow/clock_nets.tcl)
source flow/clock_nets.tcl
set trunks 0
foreach net [clock_trunk_nets] {
    assign_ndr -ndr $clock_trunk_rule -net [$net getName]
    incr trunks
}
puts "clock tree: rule $clock_trunk_rule on $trunks trunk nets"

# Scan chains along the leaves (flow/scan_order.tcl)
source flow/scan_order.tcl

# The spare flops are leaves of the tree now, so no repair may touch them from here on
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "clock tree: $spare_flops spare flops held from repair"

# Port budgets now count from the registers' mean arrival, which the constraints read once the tree stands
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_corners tree
report_trees tree

# Setup at the slow corner, then hold at both. The delay cells are freed for hold alone, where one
# of them replaces several small buffers in front of the macros' inputs.
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
set_dont_use $hold_delay_cells

# Legalization
source flow/padding.tcl
detailed_placement
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net }

# Timing with the tree at both corners
estimate_parasitics -placement
report_checks -path_delay max -corner $slow_corner -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner $fast_corner -group_path_count 5 -format full_clock_expanded -digits 1
report_corners cts
report_trees cts
foreach corner [list $slow_corner $fast_corner] {
    report_clock_skew -corner $corner -digits 1
    report_clock_latency -corner $corner -digits 1
}
report_design_area

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
