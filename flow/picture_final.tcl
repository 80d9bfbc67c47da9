# Picture of the routed layout, for the README and the run records: the wires up to M7, with the clock
# trunks on M6 and M7 among them. The M8 and M9 mesh would hide everything below it.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(IN_DEF)

set options {}
foreach {control value} {Layers/M8 false Layers/M9 false Blockages/Routing false} {
    lappend options -display_option [list $control $value]
}
save_image -resolution 0.2 {*}$options $::env(OUT_PNG)
