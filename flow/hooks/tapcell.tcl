# Taps

# Cut rows around the macros and tap them
# Row pieces under 14 um are dropped, because beside a macro they get no tap.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width 14

# Count rows without a tap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps_by_row [dict create]
set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taps_by_row [$box yMin] [$box xMin]
        incr tap_count
    }
}
set untapped 0
set shortest ""
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set width [expr {[$row_box dx] / double($dbu)}]
    if {$shortest eq "" || $width < $shortest} {
        set shortest $width
    }
    set tapped 0
    if {[dict exists $taps_by_row [$row_box yMin]]} {
        foreach x [dict get $taps_by_row [$row_box yMin]] {
            if {$x >= [$row_box xMin] && $x < [$row_box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {!$tapped} {
        incr untapped
    }
}
puts [format "taps: %d taps in %d rows, shortest row %.2f um" $tap_count [llength [$block getRows]] $shortest]
if {$untapped > 0} {
    utl::error FLW 920 "taps: $untapped rows have no tap"
}
