# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Find the macros by master
proc macros_of {master_name expected} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $expected} {
        utl::error FLW 910 "macros: expected $expected instances of $master_name, found [llength $found]"
    }
    return [lsort -dictionary $found]
}

proc width_of {inst_name} {
    set master [[[ord::get_db_block] findInst $inst_name] getMaster]
    return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {inst_name} {
    set master [[[ord::get_db_block] findInst $inst_name] getMaster]
    return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set data_macros [macros_of fakeram_256x128 4]
set tag_macros [macros_of fakeram_256x64 4]
set address_macros [macros_of fakeram7_64x256 6]
set regfiles [macros_of fakeregfile_64x64 2]
set status_table [lsearch -inline -glob $regfiles *u_status_table*]
set fault_queue [lsearch -inline -not -glob $regfiles *u_status_table*]
if {$status_table eq "" || $fault_queue eq ""} {
    utl::error FLW 911 "macros: no regfile named u_status_table among $regfiles"
}

# Band heights
# The middle band holds the macros. The port bands north and south of it
# take what is left of the core height.
set macro_band 85.0
set port_band [expr {($core_height - $macro_band) / 2.0}]
set band_bottom [expr {$core_bottom + $port_band}]
set band_top [expr {$band_bottom + $macro_band}]

# Channel widths
# A channel that pins face keeps rows of at least 14 um inside the 1 um row
# halos, since shorter rows beside a macro lose their taps. Macros back to
# back are 2 um apart, which leaves no rows between them.
set bank_channel 16.2
set address_channel 16.2
set back_gap 2.0
set centre_gap 26.0

# West-to-east order
# The fault queue stands under the last address macro, flush with its east
# edge, so that both face the east end column. Each bank's data macro and its tag macro face one channel. The two banks of
# a pair share a column of tags, upper tag facing west and lower facing east.
# R0 turns pins west, MY turns them east.
set order [list \
    [list end_column] \
    [list macro [lindex $address_macros 0] R0] \
    [list gap $back_gap] \
    [list macro [lindex $address_macros 1] MY] \
    [list gap $address_channel] \
    [list macro [lindex $address_macros 2] R0] \
    [list gap $back_gap] \
    [list macro [lindex $data_macros 0] MY] \
    [list gap $bank_channel] \
    [list tags [lindex $tag_macros 0] R0 [lindex $tag_macros 1] MY] \
    [list gap $bank_channel] \
    [list macro [lindex $data_macros 1] R0] \
    [list gap $centre_gap] \
    [list macro [lindex $data_macros 2] MY] \
    [list gap $bank_channel] \
    [list tags [lindex $tag_macros 2] R0 [lindex $tag_macros 3] MY] \
    [list gap $bank_channel] \
    [list macro [lindex $data_macros 3] R0] \
    [list gap $back_gap] \
    [list macro [lindex $address_macros 3] MY] \
    [list gap $address_channel] \
    [list macro [lindex $address_macros 4] R0] \
    [list gap $back_gap] \
    [list stack [lindex $address_macros 5] MY $fault_queue MY] \
    [list end_column]]

# Work out the end columns
# They take what the order leaves, half each, and hold the miss table (west)
# and the MMU link (east).
set used 0.0
foreach item $order {
    switch [lindex $item 0] {
        gap {set used [expr {$used + [lindex $item 1]}]}
        macro - tags - stack {set used [expr {$used + [width_of [lindex $item 1]]}]}
    }
}
set end_column [expr {($core_width - $used) / 2.0}]
puts [format "macros: end columns %.2f um, bank channels %.2f um, address channels %.2f um, centre gap %.2f um" \
    $end_column $bank_channel $address_channel $centre_gap]
if {$end_column < 16.0} {
    utl::error FLW 912 "macros: end columns of [format %.2f $end_column] um leave rows under 14 um"
}

# Snap a position to the site width and the M4 pitch
# Macro pins sit 0.060 um above a multiple of 0.048 um, so a y on that grid
# puts every pin on an M4 track.
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc put_macro {inst_name x y orientation} {
    set x [snap $x 0.054]
    set y [snap $y 0.048]
    place_macro -macro_name $inst_name -location [list $x $y] -orientation $orientation
    set inst [[ord::get_db_block] findInst $inst_name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "macros: %-44s %-3s at %8.3f %7.3f" $inst_name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Place the macros from west to east
set x $core_left
set band_centre [expr {($band_bottom + $band_top) / 2.0}]
foreach item $order {
    switch [lindex $item 0] {
        end_column {
            set x [expr {$x + $end_column}]
        }
        gap {
            set x [expr {$x + [lindex $item 1]}]
        }
        macro {
            lassign $item kind name orientation
            put_macro $name $x [expr {$band_centre - [height_of $name] / 2.0}] $orientation
            set x [expr {$x + [width_of $name]}]
        }
        tags {
            lassign $item kind upper upper_orientation lower lower_orientation
            put_macro $lower $x [expr {$band_centre - [height_of $lower]}] $lower_orientation
            put_macro $upper $x $band_centre $upper_orientation
            set x [expr {$x + [width_of $upper]}]
        }
        stack {
            lassign $item kind upper upper_orientation lower lower_orientation
            set right [expr {$x + [width_of $upper]}]
            put_macro $upper $x [expr {$band_top - [height_of $upper]}] $upper_orientation
            put_macro $lower [expr {$right - [width_of $lower]}] $band_bottom $lower_orientation
            set x $right
        }
    }
}

# Place the status table in the centre gap
# It stays unrotated at the south of the macro band, against the back of the
# third data macro, with its pins facing the rows of the gap.
set third_data [$block findInst [lindex $data_macros 2]]
set third_data_left [expr {[[$third_data getBBox] xMin] / double($dbu)}]
put_macro $status_table [expr {$third_data_left - 1.0 - [width_of $status_table]}] $band_bottom R0

# Keep the pin edges open for routing
# A soft blockage 1.5 um wide beyond the row halo runs along the pin edge of
# every macro, so that global placement leaves the pins room to escape.
# Legalization may still use it, which keeps the taps under it legal.
set strips 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [expr {round(1.0 * $dbu)}]
    set width [expr {round(1.5 * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set x1 [expr {[$box xMax] + $halo}]
        set x2 [expr {$x1 + $width}]
    } else {
        set x2 [expr {[$box xMin] - $halo}]
        set x1 [expr {$x2 - $width}]
    }
    set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $blockage setSoft
    incr strips
}
puts "macros: $strips pin edges kept clear by soft blockages"
