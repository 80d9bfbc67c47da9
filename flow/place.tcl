# Placement of eis_warp: timing-driven global placement, scan stitching, repairs and legalization

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN_DB)
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform prices clock wire at 51 ohm/um; the tree's trunks run on M5 and above, at 19.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# The grid before cells move
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

# Global placement
set_routing_layers -signal $signal_layers -clock [join $clock_trunk_layers -]
source flow/padding.tcl
global_placement -timing_driven -density $place_density

# Spare cells, whose flops join the chains below
source flow/spares.tcl

# Scan chains, then buffering of the scan enable and of long nets
source flow/scan_stitch.tcl
estimate_parasitics -placement
repair_design -case_ports

# Setup repair at the slow corner: the resampler's multiplier trees miss by about 70 ps without it
repair_timing -setup

# Every endpoint timed, once the chains are in
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks

# Legalization
source flow/padding.tcl
detailed_placement
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net }

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
