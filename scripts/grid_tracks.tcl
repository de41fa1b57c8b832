# Grid track share on M6 and M7

proc fail {message} {
    puts "grid tracks: FAIL $message"
    exit 1
}

if {![info exists ::env(GRID_DB)] || ![file readable $::env(GRID_DB)]} {
    fail "cannot read the database [expr {[info exists ::env(GRID_DB)] ? $::env(GRID_DB) : {(GRID_DB not set)}}]"
}
set limit_pct 30.0

# Read the routed design
puts "grid tracks: reading [file tail $::env(GRID_DB)]"
read_db $::env(GRID_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design in $::env(GRID_DB)"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Count the tracks that the supply shapes take
# A routing track is lost where its wire would come closer to a supply
# shape than the wide-wire spacing of 0.072 um. Each lost track counts
# for the length of the shape, against all tracks over the core.
set failed 0
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        fail "the technology has no $layer_name"
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fail "no track grid on $layer_name"
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
        set span [$core dx]
    } else {
        set tracks [$grid getGridX]
        set span [$core dy]
    }
    if {[llength $tracks] < 2} {
        fail "fewer than two tracks on $layer_name"
    }
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]
    set keep_out [expr {round(0.072 * $dbu) + [$layer getWidth] / 2}]

    set used 0.0
    set shapes 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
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
                incr shapes
            }
        }
    }
    if {$shapes == 0} {
        fail "no supply shapes on $layer_name"
    }

    set available [expr {double([llength $tracks]) * $span}]
    set share [expr {100.0 * $used / $available}]
    set verdict PASS
    if {$share > $limit_pct} {
        set verdict FAIL
        incr failed
    }
    puts [format "grid tracks: %s %s, %d supply shapes take %.1f%% of %d tracks (limit %.0f%%)" \
        $verdict $layer_name $shapes $share [llength $tracks] $limit_pct]
}

if {$failed > 0} {
    exit 1
}
puts "grid tracks: PASS"
