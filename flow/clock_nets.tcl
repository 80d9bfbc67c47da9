# Clock nets above the leaves: every load is a buffer of the tree or the clock input of a clock gate.
# A leaf net reaches the clock pin of a register or a macro. The SoC rules put the nets above the leaves
# on M6 and M7; the clock gates belong to the tree, so the nets that feed them are trunks too.
proc is_clock_gate {master} { return [string match ICG* [$master getName]] }

proc clock_trunk_nets {} {
    set trunks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads 0
        set leaf 0
        foreach pin [$net getITerms] {
            if {[$pin getIoType] ne "INPUT"} continue
            incr loads
            set master [[$pin getInst] getMaster]
            set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
            if {$cell ne "" && [get_property $cell is_buffer]} continue
            if {[is_clock_gate $master] && [[$pin getMTerm] getSigType] eq "CLOCK"} continue
            set leaf 1
            break
        }
        if {!$leaf && $loads > 0} { lappend trunks $net }
    }
    return $trunks
}
