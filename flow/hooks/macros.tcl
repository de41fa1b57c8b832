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
# halos, since shorter rows beside a macro lose their taps. The extra 0.3 um
# covers the macros' snap to sites. Macros back to back are at least 2 um
# apart, which leaves no rows between them.
set bank_channel 16.5
set address_channel 16.5
set back_gap 2.0
set centre_gap 26.0
set end_column 16.0

# The two tag macros of a column stand 0.288 um apart, because their supply
# pins on M4 reach the edges that face each other and would break the M4
# spacing if the macros touched.
set tag_gap 0.288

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
    puts [format "macros: %-52s %-3s at %8.3f %7.3f" $inst_name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Bank span
# From west to east: data 0 (MY), tags of banks 0 and 1, data 1 (R0), the
# centre gap, data 2 (MY), tags of banks 2 and 3, data 3 (R0). Each data
# macro faces its tag macro across a bank channel. In a tag column the upper
# macro (banks 0 and 2) faces west and the lower one east. R0 turns pins
# west, MY turns them east. The span is centred on the core.
set band_centre [expr {($band_bottom + $band_top) / 2.0}]
set data_width [width_of [lindex $data_macros 0]]
set tag_width [width_of [lindex $tag_macros 0]]
set span_width [expr {4 * $data_width + 2 * $tag_width + 4 * $bank_channel + $centre_gap}]
set span_left [expr {$core_left + ($core_width - $span_width) / 2.0}]
set span_right [expr {$span_left + $span_width}]
set x $span_left
foreach pair {0 2} {
    set first_data [lindex $data_macros $pair]
    set second_data [lindex $data_macros [expr {$pair + 1}]]
    set upper_tag [lindex $tag_macros $pair]
    set lower_tag [lindex $tag_macros [expr {$pair + 1}]]

    put_macro $first_data $x [expr {$band_centre - [height_of $first_data] / 2.0}] MY
    set x [expr {$x + $data_width + $bank_channel}]
    put_macro $upper_tag $x [expr {$band_centre + $tag_gap / 2.0}] R0
    put_macro $lower_tag $x [expr {$band_centre - $tag_gap / 2.0 - [height_of $lower_tag]}] MY
    set x [expr {$x + $tag_width + $bank_channel}]
    put_macro $second_data $x [expr {$band_centre - [height_of $second_data] / 2.0}] R0
    set x [expr {$x + $data_width + $centre_gap}]
}
puts [format "macros: bank span %.2f to %.2f um, bank channels %.2f um, centre gap %.2f um" \
    $span_left $span_right $bank_channel $centre_gap]

# Status table
# It stays unrotated at the south of the macro band in the centre gap,
# against the back of the third data macro, with its pins facing the gap.
set third_data_left [expr {[[[$block findInst [lindex $data_macros 2]] getBBox] xMin] / double($dbu)}]
put_macro $status_table [expr {$third_data_left - 1.0 - [width_of $status_table]}] $band_bottom R0

# Address macros
# Address macro k holds lane address bits 256k to 256k+255, so its lanes
# centre on lane (256k + 128) / 48. Each stands as near that as the bank
# span and its neighbours allow. West of the span: A0 (MY), A1 (MY), A2 (R0),
# with A0 facing the back of A1 across at least a channel, and A1 and A2
# facing one channel. East: A3 (MY), A4 (R0), A5 (MY), with A3 and A4
# facing one channel and the fault queue (MY) under A5, east edges flush.
# No pins face the west end column, which holds the miss table. A5 faces
# the east end column, which holds the MMU link.
set address_width [width_of [lindex $address_macros 0]]
set slice_width [expr {$core_width / 32.0}]
foreach k {0 1 2 3 4 5} {
    set lanes_left($k) [expr {$core_left + $slice_width * (256 * $k + 128) / 48.0 - $address_width / 2.0}]
}
set address_y [expr {$band_centre - [height_of [lindex $address_macros 0]] / 2.0}]

set a2 [expr {min($lanes_left(2), $span_left - $back_gap - $address_width)}]
set a1 [expr {min($lanes_left(1), $a2 - $address_channel - $address_width)}]
set a0 [expr {min($lanes_left(0), $a1 - $address_channel - $address_width)}]
set a3 [expr {max($lanes_left(3), $span_right + $back_gap)}]
set a4 [expr {max($lanes_left(4), $a3 + $address_width + $address_channel)}]
set a5 [expr {max($lanes_left(5), $a4 + $address_width + $back_gap)}]
set west_column [expr {$a0 - $core_left}]
set east_column [expr {$core_left + $core_width - $a5 - $address_width}]
puts [format "macros: end columns %.2f um west, %.2f um east, address channels %.2f um" \
    $west_column $east_column $address_channel]
if {$west_column < $end_column || $east_column < $end_column} {
    utl::error FLW 912 "macros: an end column is under $end_column um"
}

put_macro [lindex $address_macros 0] $a0 $address_y MY
put_macro [lindex $address_macros 1] $a1 $address_y MY
put_macro [lindex $address_macros 2] $a2 $address_y R0
put_macro [lindex $address_macros 3] $a3 $address_y MY
put_macro [lindex $address_macros 4] $a4 $address_y R0
set last [lindex $address_macros 5]
put_macro $last $a5 [expr {$band_top - [height_of $last]}] MY
set last_right [expr {[[[$block findInst $last] getBBox] xMax] / double($dbu)}]
put_macro $fault_queue [expr {$last_right - [width_of $fault_queue]}] $band_bottom MY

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

# Keep the miss table at the west end
# Its L2 request registers drive the west pins, and l2req_ready reaches its
# state without a register, so it is fenced into the west end column across
# the macro band, beside the L2 pins. The port bands above and below stay
# open for the lane registers.
set region [odb::dbRegion_create $block miss_table_west]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {round($band_bottom * $dbu)}] \
    [expr {round(($a0 - 1.0) * $dbu)}] [expr {round($band_top * $dbu)}]
set group [odb::dbGroup_create $region miss_table]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_miss_table.* [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts [format "macros: %d miss table cells fenced west of x = %.2f um in the macro band" $members [expr {$a0 - 1.0}]]
