# Hold repair with a margin of its own for the scan hops
# A hop from one flop's output to the next flop's scan input is a short
# local wire, whose hold the placement estimate foretells closely: on the
# final netlist of slots2-1 the extracted hold slack of the 41,111 scan
# inputs lay a median of 0.2 ps from the estimate, and less than 5 ps below
# it at 99% of them, where data inputs lay up to 12 ps below it at 1%.
# A margin of 15 ps at every hop padded 25,347 of them with 27,758
# hold cells, though only 2,448 missed hold before repair. So the given
# repair runs with the hops out of its hold checks, and the hops are then
# repaired alone to SCAN_HOLD_SLACK_MARGIN. The clock tree step
# (clock_repair.tcl) and global routing (route_layers.tcl) both repair
# through this procedure.
proc ::scan_hold_repair {repair} {
    set scan_inputs [get_pins -quiet */SI]
    if {[llength $scan_inputs] == 0} {
        utl::error FLW 973 "scan hold repair: no scan input pins found"
    }
    set_false_path -hold -to $scan_inputs
    {*}$repair
    unset_path_exceptions -hold -to $scan_inputs
    puts [format "scan hold repair: %d scan inputs, hold %.1f ps at the fast corner before their repair" \
        [llength $scan_inputs] [worst_slack -min -corner fast]]
    repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -verbose
}
