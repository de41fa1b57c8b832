# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

set lane_count 32
set slice_width [expr {$core_width / $lane_count}]

# Place a row of ports on every second track of the edge's layer
# Both M4 and M5 have tracks 0.048 um apart from 0.012 um, and a pin sits
# with its outer end on the die edge.
proc place_run {ports edge start} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set position [expr {0.012 + 0.048 * ceil(($start - 0.012) / 0.048)}]
    foreach port $ports {
        switch $edge {
            north {place_pin -pin_name $port -layer M5 -location [list $position [expr {$die_height - 0.12}]] -pin_size {0.024 0.240}}
            south {place_pin -pin_name $port -layer M5 -location [list $position 0.12] -pin_size {0.024 0.240}}
            west  {place_pin -pin_name $port -layer M4 -location [list 0.12 $position] -pin_size {0.240 0.024}}
            east  {place_pin -pin_name $port -layer M4 -location [list [expr {$die_width - 0.12}] $position] -pin_size {0.240 0.024}}
        }
        set position [expr {$position + 0.096}]
    }
    return $position
}

proc bus {name first last} {
    set bits {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Slice the long edges by lane
# Lane 0 is at the west end. Each slice starts with its lane's bits, and the
# space left at the end of the slices next to the centre takes the shared ports.
set north_free {}
set south_free {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set slice_start [expr {$core_left + $lane * $slice_width + 0.2}]

    set north_ports [concat \
        [bus req_addr [expr {48 * $lane}] [expr {48 * $lane + 47}]] \
        [list "req_mask\[$lane\]"] \
        [bus wb_data [expr {32 * $lane}] [expr {32 * $lane + 31}]] \
        [bus wb_status [expr {2 * $lane}] [expr {2 * $lane + 1}]]]
    lappend north_free [place_run $north_ports north $slice_start]

    set south_ports [concat \
        [bus l1req_addr [expr {48 * $lane}] [expr {48 * $lane + 47}]] \
        [list "l1req_mask\[$lane\]"] \
        [bus l1ret_data [expr {32 * $lane}] [expr {32 * $lane + 31}]] \
        [list "l1ret_mask\[$lane\]"]]
    lappend south_free [place_run $south_ports south $slice_start]
}
puts "pins: lane slices of [format %.3f $slice_width] um on M5"

# Place the shared ports of the long edges
# Request and L1 request control sit west of the centre, writeback and L1
# return control east of it, each in the free end of a lane slice.
proc place_in_slice {ports edge free_list lane} {
    return [place_run $ports $edge [expr {[lindex $free_list $lane] + 0.2}]]
}

set request_control [concat req_valid req_ready [bus req_warp 0 5] [bus req_dest 0 15]]
set writeback_control [concat wb_valid wb_ready [bus wb_warp 0 5] [bus wb_dest 0 15]]
place_in_slice $request_control north $north_free 14
place_in_slice [list core_clk core_rst_n scan_en] north $north_free 15
place_in_slice $writeback_control north $north_free 16

set l1_request_control [concat l1req_valid l1req_ready [bus l1req_tag 0 28]]
set l1_return_control [concat l1ret_valid l1ret_ready [bus l1ret_tag 0 28]]
place_in_slice $l1_request_control south $south_free 14
place_in_slice $l1_return_control south $south_free 16

# Place the L2 port and scan inputs mid-height on the west end
set middle [expr {$die_height / 2.0}]
set west_ports [concat \
    l2req_valid l2req_ready [bus l2req_addr 0 39] [bus l2req_id 0 3] \
    l2fill_valid l2fill_ready [bus l2fill_data 0 63] [bus l2fill_id 0 3] l2fill_absent \
    [bus scan_in 0 15]]
place_run $west_ports west [expr {$middle - [llength $west_ports] * 0.048}]

# Place the MMU link, its clock and reset, and scan outputs mid-height on the east end
set east_ports [concat \
    mmu_clk mmu_rst_n \
    mmu_tx_valid mmu_tx_ready [bus mmu_tx_data 0 63] \
    mmu_rx_valid mmu_rx_ready [bus mmu_rx_data 0 63] \
    [bus scan_out 0 15]]
place_run $east_ports east [expr {$middle - [llength $east_ports] * 0.048}]

# Stop on any port left without a pin
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    utl::error FLW 901 "pins: [llength $unplaced] ports have no pin, first [lrange $unplaced 0 4]"
}
puts "pins: placed all [llength [$block getBTerms]] ports"
