# Scan flops in place of the plain ones: SDFH keeps D, CLK and QN, and adds SE and SI

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp $scan_flop_pattern $name]} continue
    set twin [[ord::get_db] findMaster [regsub $scan_flop_pattern $name $scan_twin]]
    if {$twin eq "NULL"} { error "scan swap: no scan twin for $name" }
    set instance_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $instance_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flops replaced by scan flops"
