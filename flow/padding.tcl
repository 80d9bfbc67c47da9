# One site each side of combinational cells with five or more signal pins, before every legalization
source $::env(PADDED_MASTERS)
set present {}
foreach master $padded_masters {
    if {[[ord::get_db] findMaster $master] ne "NULL"} { lappend present $master }
}
set_placement_padding -masters $present -left $padding_sites -right $padding_sites
