# Grid track share

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Count the tracks that the straps take on M6 and M7
# A routing track is lost where its wire would come closer to a strap than
# the wide-wire spacing of 0.072 um.
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
        set span [$core dx]
    } else {
        set tracks [$grid getGridX]
        set span [$core dy]
    }
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]
    set keep_out [expr {round(0.072 * $dbu) + [$layer getWidth] / 2}]

    set used 0.0
    set straps 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set low [expr {[$box yMin] - $keep_out}]
                    set high [expr {[$box yMax] + $keep_out}]
                    set length [$box dx]
                } else {
                    set low [expr {[$box xMin] - $keep_out}]
                    set high [expr {[$box xMax] + $keep_out}]
                    set length [$box dy]
                }
                set first [expr {int(floor(($low - $origin) / double($step))) + 1}]
                set last [expr {int(ceil(($high - $origin) / double($step))) - 1}]
                set used [expr {$used + ($last - $first + 1) * double($length)}]
                incr straps
            }
        }
    }
    set available [expr {double([llength $tracks]) * $span}]
    set share [expr {100.0 * $used / $available}]
    puts [format "grid: %s %d shapes take %.1f%% of the tracks (limit 30%%)" $layer_name $straps $share]
    if {$share > 30.0} {
        utl::error FLW 940 "grid: $layer_name share [format %.1f $share]% is over 30%"
    }
}

# List the M7 strap positions for the bumps
foreach net_name {VDD VSS} {
    set positions {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend positions [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    set positions [lsort -real -unique $positions]
    puts [format "grid: %s M7 straps from x = %.3f um every %.3f um, %d straps" $net_name \
        [lindex $positions 0] [expr {[lindex $positions 1] - [lindex $positions 0]}] [llength $positions]]
}

# Check both supplies reach every instance
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}
