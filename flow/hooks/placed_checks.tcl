# Placed design checks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures {}

# Write the placed design for the picture, the early sign-off and the equivalence check
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# Check for unconstrained endpoints
set unconstrained_file $::env(REPORTS_DIR)/3_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $unconstrained_file
set channel [open $unconstrained_file r]
set unconstrained [string trim [read $channel]]
close $channel
if {$unconstrained ne ""} {
    lappend failures "unconstrained endpoints, see $unconstrained_file"
}

# Check the macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name is turned ([$inst getOrient])"
    }
    lassign [$inst getLocation] x y
    if {$y % round(0.048 * $dbu) != 0} {
        lappend failures "macro $name puts its pins off the M4 tracks"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Check the supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        lappend failures "grid $net_name: $message"
    }
}

# Report placed timing at the slow corner in functional mode
# The flow's constraints leave scan_en free for repair. Holding it low here
# gives the functional figure.
set_case_analysis 0 [get_ports scan_en]
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
puts [format "placed: functional worst slack %.1f ps, total negative slack %.1f ps (target worst -47 ps)" \
    [expr {$worst * 1e12}] [expr {$total * 1e12}]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/3_placed_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_placed_worst.rpt
unset_case_analysis [get_ports scan_en]

# Stop on any failure
foreach failure [lrange $failures 0 19] {
    puts "placed check: $failure"
}
if {[llength $failures] > 0} {
    utl::error FLW 960 "placed checks: [llength $failures] failures"
}
puts "placed checks: unconstrained endpoints, macros and supplies clean"
