# Finishing of eis_warp: fill in every row, supplies, the final database, then timing on extracted wires

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
source flow/reports.tcl
read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Fill every gap of every row, so that the wells and implants run on between cells
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net }
report_wire_length -summary -detailed_route

# Design rules over the whole layout, supplies and blockages included
drt::check_drc -output_file $::env(OUT_DRC)

# Written before extraction, which drops the router's patches
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)

# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
foreach {layer resistance} $supply_layer_resistance { set_layer_rc -layer $layer -resistance $resistance }

# Timing in func mode on extracted wires, the same parasitics at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
foreach corner [list $slow_corner $fast_corner] { read_spef -corner $corner $::env(OUT_SPEF) }
# Read after the parasitics, as sign-off reads them, so that the port budgets count from extracted arrivals
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -corner $slow_corner -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner $fast_corner -group_path_count 5 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
foreach corner [list $slow_corner $fast_corner] {
    report_clock_skew -corner $corner -digits 1
    report_clock_latency -corner $corner -digits 1
}
report_design_area
report_corners final
report_trees final
