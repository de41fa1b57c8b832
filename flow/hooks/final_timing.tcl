# Final timing by corner

# Read the extracted parasitics for each corner
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Read the constraints again as sign-off reads them
# The flow's own input hold margin (INPUT_HOLD_MARGIN_PS in the constraints)
# served the repairs; the final figures are taken without it.
if {[info exists ::env(INPUT_HOLD_MARGIN_PS)]} {
    puts "final: constraints read again without the flow's input hold margin of $::env(INPUT_HOLD_MARGIN_PS) ps"
    unset ::env(INPUT_HOLD_MARGIN_PS)
    set ::clock_tree_built 1
    source $::env(CLOCK_SDC)
}

# Report functional timing with the enable held low
set_case_analysis 0 [get_ports scan_en]
foreach corner {slow fast} {
    puts [format "final: functional, %s corner, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/6_final_endpoints.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/6_final_worst.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/6_final_hold_endpoints.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/6_final_hold_worst.rpt
unset_case_analysis [get_ports scan_en]
