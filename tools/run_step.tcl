# One layout step under laypnr: the step's script, judged at its end by the checks named in STEP_CHECKS
check_run $::env(STEP_CHECKS)

# Routing layers of the named nets, which the global and detailed routers and the repairs keep to; the ways
# into pins may leave them. The layout scripts call this in place of a tool command of their own.
proc route_nets_on_layers {nets layers} {
    if {[llength $nets] == 0} { error "route_nets_on_layers: no nets given" }
    set_net_routing -layers $layers [lmap net $nets { $net getName }]
}

source $::env(STEP_SCRIPT)
