# Global routing capacity

# Leave more of M6 and M7 to the router
# The grid's straps already take about a quarter of the tracks on M6 and
# M7, and every east-west wire across the macro band must use M6, since the
# macros block M2 and M4. These layers get a smaller cut than the stock 0.25.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# Read the constraints again before the repair after global routing
# The port budgets count from a reference register at the mean clock
# arrival, picked when the tree was built. Global routing prices the clock
# wires by their layers, which moves the arrivals, so the reference is picked
# again from the global-route parasitics just before the repair uses them.
source [file join [file dirname [info script]] scan_hold_repair.tcl]
if {[info commands ::flow_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::flow_repair_timing_helper
    proc ::repair_timing_helper {args} {
        set ::clock_tree_built 1
        source $::env(CLOCK_SDC)
        set_propagated_clock [all_clocks]
        puts [format "global route: constraints read again, setup %.1f ps at the slow corner and hold %.1f ps at the fast corner before repair" \
            [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
        scan_hold_repair [list ::flow_repair_timing_helper {*}$args]
    }
}
