# Synthesis of eis_warp with gatesyn
# Words: out=DIR top=NAME files=LIST sdc=FILE libs=LIST lefs=LIST params=LIST threads=N [only=PATTERNS]

foreach word $argv {
    regexp {^([a-z_]+)=(.*)$} $word -> key value
    set option($key) $value
}
set out $option(out)
file mkdir $out

# Libraries: LVT first, so its units and its flops rule; SLVT for late paths; macros last
foreach lib $option(libs) { read_liberty $lib }
foreach lef $option(lefs) { read_lef $lef }
set_thread_count $option(threads)

source flow/settings.tcl

# An ECO's synthesis (word only=PATTERNS) keeps to the masters that its spare cells offer, and bars every other cell
set barred $dont_use_cells
if {[info exists option(only)]} {
    foreach cell [get_lib_cells *] {
        set name [get_name $cell]
        set allowed 0
        foreach pattern $option(only) {
            if {[string match $pattern $name]} { set allowed 1 }
        }
        if {!$allowed} { lappend barred $name }
    }
}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers keep the names and polarity of the RTL, for the sign-off checks and the equivalence proof.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set parameters {}
foreach p $option(params) { lappend parameters -parameter $p }
read_rtl -top $option(top) {*}$parameters {*}$option(files)
link_design
read_sdc -read_dir /opt/signoff $option(sdc)

synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat $out/synth.v
