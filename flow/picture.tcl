# Picture of a placed layout, for the README and the run records
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(IN_DEF)

# Cells, macros and pins under the M5 straps; the rails, the upper mesh and the reserved tracks would hide them.
set options {}
foreach {control value} {
    Layers/M1 false Layers/M2 false Layers/M3 false Layers/M4 false
    Layers/M6 false Layers/M7 false Layers/M8 false Layers/M9 false Blockages/Routing false
} {
    lappend options -display_option [list $control $value]
}
save_image -resolution 0.2 {*}$options $::env(OUT_PNG)
