# Standard-cell leakage of a final database at the typical corner, and its SLVT share

foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(IN_DB)

# Cells by threshold voltage, taps and fill left out as in the cell counts
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
    incr cells
    if {[string match *_SL $master]} { incr slvt }
}

# Leakage does not depend on activity, so every pin is held still. The groups come as internal, switching,
# leakage and total power, and clock buffers count as combinational here, since no constraints are read.
set_power_activity -global -density 0 -duty 0.5
set_power_activity -input -density 0 -duty 0.5
report_power -digits 4
set power [sta::design_power [sta::cmd_corner]]
foreach {group index} {sequential 6 combinational 10 clock 14 macro 18} { set $group [lindex $power $index] }
set cell_leakage [expr {$sequential + $combinational + $clock}]
puts [format "leakage: cells %d, slvt %d (%.1f%%), standard-cell leakage %.4f mW at %s (sequential %.4f, combinational %.4f), macros %.4f mW" \
    $cells $slvt [expr {100.0 * $slvt / $cells}] [expr {$cell_leakage * 1e3}] $::env(CORNER) \
    [expr {$sequential * 1e3}] [expr {($combinational + $clock) * 1e3}] [expr {$macro * 1e3}]]
