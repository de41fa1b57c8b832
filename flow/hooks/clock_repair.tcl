# Clock tree completion and timing repair

set block [ord::get_db_block]

# Collect the leaf nets of a tree
# A leaf net is one behind the tree's buffers and inverters that drives a
# register's clock pin. Clock gates end the walk, so memories join only the
# ungated part of their tree.
proc leaf_nets {root_name} {
    set block [ord::get_db_block]
    set pending [list [$block findNet $root_name]]
    set leaves {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|CKBUF)} $master_name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
                set is_leaf 1
            }
        }
        if {$is_leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc sink_locations {net} {
    set locations {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend locations [[$iterm getInst] getLocation]
        }
    }
    return $locations
}

# Hang each memory on the register tree
# Each memory clock pin gets a buffer of its own, a copy of the driver of the
# leaf whose register lies nearest the pin, fed from the same net as that
# driver. The memory is then clocked at the level of the registers around it,
# and no register leaf carries the extra load of a memory pin.
set db [ord::get_db]
set joined 0
foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name root_name
    if {![info exists leaves($root_name)]} {
        set leaves($root_name) {}
        foreach net [leaf_nets $root_name] {
            lappend leaves($root_name) [list $net [sink_locations $net]]
        }
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance ""
    foreach leaf $leaves($root_name) {
        lassign $leaf net locations
        foreach location $locations {
            lassign $location x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
                set best_location $location
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 972 "clock repair: no leaf net under $root_name for $inst_name/$pin_name"
    }

    # Copy the leaf's driver beside the nearest register
    set driver ""
    foreach leaf_iterm [$best getITerms] {
        if {[$leaf_iterm isOutputSignal]} {
            set driver [$leaf_iterm getInst]
        }
    }
    set feed ""
    foreach driver_iterm [$driver getITerms] {
        if {[$driver_iterm isInputSignal]} {
            set feed [$driver_iterm getNet]
        }
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] "memory_clock_buffer_$joined"]
    set memory_net [odb::dbNet_create $block "memory_clock_$joined"]
    $memory_net setSigType CLOCK
    foreach buffer_iterm [$buffer getITerms] {
        if {[$buffer_iterm isInputSignal]} {
            $buffer_iterm connect $feed
        } elseif {[$buffer_iterm isOutputSignal]} {
            $buffer_iterm connect $memory_net
        }
    }
    $iterm connect $memory_net
    $buffer setLocation {*}$best_location
    $buffer setPlacementStatus PLACED
    incr joined
    puts [format "clock repair: %s/%s driven by a copy of %s, beside a register %.1f um away" $inst_name $pin_name \
        [$driver getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect
puts "clock repair: $joined memory clock pins joined to the register trees"

# Buffer clock nets that the memories made long
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Read the constraints again with the tree built
# Port delays then count from the mean arrival of the built tree, measured
# with the parasitics of the tree as it now stands.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(CLOCK_SDC)

proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "clock repair: %s, %s corner, setup %.1f ps, hold %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}

report_slack "before repair"

# Count the hold misses before repair by kind
# A miss at a scan input is a hop between neighbours in a chain; one at a
# data input is a functional path; the rest are memory and clock gate pins.
# Repair works on every endpoint below HOLD_SLACK_MARGIN, so those are
# counted too.
set hold_report $::env(REPORTS_DIR)/4_cts_hold_misses.rpt
report_checks -path_delay min -corner fast -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 1000000 \
    -endpoint_path_count 1 -format end > $hold_report
foreach kind {SI D other} {
    set below_zero($kind) 0
    set below_margin($kind) 0
}
set channel [open $hold_report]
while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
        continue
    }
    set kind [lindex [split $pin /] end]
    if {$kind ni {SI D}} {
        set kind other
    }
    incr below_margin($kind)
    if {$slack < 0} {
        incr below_zero($kind)
    }
}
close $channel
foreach {label limit} [list "below 0" below_zero "below the margin of $::env(HOLD_SLACK_MARGIN) ps" below_margin] {
    puts [format "clock repair: hold misses %s at the fast corner before repair: %d scan inputs, %d data inputs, %d other" \
        $label [set ${limit}(SI)] [set ${limit}(D)] [set ${limit}(other)]]
}

# Free the delay cells for hold repair
# The platform bars every xp cell, the HB delay cells among them. Most hold
# misses are on the short scan hops between neighbouring flops, where one
# delay cell takes the place of several buffers.
unset_dont_use [get_lib_cells */HB*]

# Keep hold cells off the scan_out gates' outputs
# The chain report follows scan_out back through the AND gate at each port,
# so a hold buffer between that gate and its port breaks the trace. Hold
# repair pads the path ahead of the gate instead.
set_dont_touch [get_nets -quiet scan_out_*]
puts "clock repair: [llength [get_nets -quiet scan_out_*]] scan_out gate nets kept free of repair"

# Repair setup and hold with propagated clocks
# The trunks of the enable trees cross much of the block, so long nets are
# buffered for slew and load before timing repair. The scan hops are left
# out of this hold repair and padded afterwards to a margin of their own
# (scan_hold_repair.tcl).
source [file join [file dirname [info script]] scan_hold_repair.tcl]
repair_design_helper
scan_hold_repair repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack "after repair"

# Report functional timing with the enable held low
set_case_analysis 0 [get_ports scan_en]
report_slack "functional mode"
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/4_cts_endpoints.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/4_cts_worst.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/4_cts_hold_endpoints.rpt
unset_case_analysis [get_ports scan_en]
