# Final timing by corner

# Read the extracted parasitics for each corner
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Read the constraints again with the extracted parasitics
# The port budgets count from the register nearest the mean clock arrival,
# which is picked anew from this extraction, as sign-off picks it from its own.
set ::clock_tree_built 1
source $::env(CLOCK_SDC)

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
