# Placed timing repair

# Repair setup on the placed design
# The flow leaves timing repair to the clock tree step. Repairing here
# rebuilds the long buffer chains that slew repair strings along macro
# pins, so the placed slack shows the logic rather than those chains.
estimate_parasitics -placement
puts [format "placed repair: worst slack %.1f ps before" [expr {[sta::worst_slack_cmd max] * 1e12}]]
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
puts [format "placed repair: worst slack %.1f ps after" [expr {[sta::worst_slack_cmd max] * 1e12}]]

source [file join [file dirname [info script]] placed_checks.tcl]
