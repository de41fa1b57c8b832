# Floorplan and scan check

set passed 0
set failed 0
proc check {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# Read the flow settings
set settings [dict create]
set channel [open $::env(FLOW_CONFIG) r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $channel

# Read the design
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking [file tail $::env(CHECK_DB)] against [file tail $::env(FLOW_CONFIG)]"

# Outline
set die_setting [lmap value [dict get $settings DIE_AREA] {expr {round($value * $dbu)}}]
set core_setting [lmap value [dict get $settings CORE_AREA] {expr {round($value * $dbu)}}]
check outline_die [expr {$die_setting eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]}] \
    "die [format %.3f [microns [$die dx]]] x [format %.3f [microns [$die dy]]] um as set"
check outline_core [expr {$core_setting eq [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]}] \
    "core [format %.3f [microns [$core dx]]] x [format %.3f [microns [$core dy]]] um as set"
set aspect [expr {double([$die dx]) / [$die dy]}]
check outline_aspect [expr {abs($aspect - 3.5) <= 0.01}] [format "die aspect %.3f, target 3.5" $aspect]

# Sort the instances
set macros {}
set cells {}
set taps {}
set cell_area 0.0
set macro_area 0.0
set fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps $inst
        set cell_area [expr {$cell_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        incr fillers
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed [expr {[llength $cells] > 0 && [[lindex $cells 0] isPlaced]}]

# Utilization
# The outline is sized so that the scan netlist and macros fill 46% of the
# core. Placement adds buffers and upsizes, so the placed figure is only shown.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$placed} {
    puts [format "INFO utilization: %.1f%% placed (cells, taps and macros over the core, %d fill cells left out)" \
        $utilization $fillers]
} else {
    check utilization [expr {abs($utilization - 46.0) <= 2.0}] \
        [format "%.1f%% at the floorplan, target 46%% within 2 points" $utilization]
}

# Macros
set expected_macros {fakeram_256x128 4 fakeram_256x64 4 fakeram7_64x256 6 fakeregfile_64x64 2}
foreach {master_name count} $expected_macros {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    set by_master($master_name) [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $found]
    check macro_count_$master_name [expr {[llength $found] == $count}] "[llength $found] of $count"
}

# Macro orientation
# Data macros alternate MY and R0 from the west, so each faces its tag
# column. Address macros run MY MY R0 MY R0 MY, so that no pins face the
# miss table's end column. Upper tags face west (R0) and lower tags east (MY).
proc orientations {insts} {
    return [lmap inst $insts {$inst getOrient}]
}
check orient_data [expr {[orientations $by_master(fakeram_256x128)] eq {MY R0 MY R0}}] \
    "west to east [orientations $by_master(fakeram_256x128)]"
check orient_address [expr {[orientations $by_master(fakeram7_64x256)] eq {MY MY R0 MY R0 MY}}] \
    "west to east [orientations $by_master(fakeram7_64x256)]"
set tags_ok 1
foreach inst $by_master(fakeram_256x64) {
    set box [$inst getBBox]
    set upper [expr {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]}]
    if {($upper && [$inst getOrient] ne "R0") || (!$upper && [$inst getOrient] ne "MY")} {
        set tags_ok 0
    }
}
check orient_tags $tags_ok "upper tags R0, lower tags MY"

set status_table ""
set fault_queue ""
foreach inst $by_master(fakeregfile_64x64) {
    if {[string match *u_status_table* [$inst getName]]} {
        set status_table $inst
    } else {
        set fault_queue $inst
    }
}
set first_data [[lindex $by_master(fakeram_256x128) 0] getBBox]
set last_data [[lindex $by_master(fakeram_256x128) end] getBBox]
set last_address [[lindex $by_master(fakeram7_64x256) end] getBBox]
if {$status_table ne ""} {
    set box [$status_table getBBox]
    check status_table [expr {[$status_table getOrient] eq "R0" && [$box xMin] > [$first_data xMax] && [$box xMax] < [$last_data xMin] && [$box yMin] < [$first_data yMin]}] \
        "[$status_table getOrient], inside the bank span at the south of the macro band"
} else {
    check status_table 0 "no regfile named u_status_table"
}
if {$fault_queue ne ""} {
    set box [$fault_queue getBBox]
    set offset [microns [expr {abs([$box xMax] - [$last_address xMax])}]]
    check fault_queue [expr {[$fault_queue getOrient] eq "MY" && $offset <= 0.054}] \
        [format "%s, east edge %.3f um from that of the east end address macro" [$fault_queue getOrient] $offset]
} else {
    check fault_queue 0 "no second regfile"
}

# Macro legality
set legal 1
set detail "inside the core, on the M4 pin grid, no overlaps"
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        set legal 0
        set detail "[$inst getName] lies outside the core"
    }
    if {$y % round(0.048 * $dbu) != 0} {
        set legal 0
        set detail "[$inst getName] puts its pins off the M4 tracks"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set legal 0
        set detail "[$inst getName] is not fixed"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            set legal 0
            set detail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
check macro_legal $legal $detail

# Pin-facing channels
# Each macro's pin edge must face at least 16 um of core before the next
# macro or the core edge, which leaves rows of 14 um inside the halos.
set narrowest ""
set narrowest_name ""
set rowless {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set edge [$box xMax]
        set limit [$core xMax]
    } else {
        set edge [$box xMin]
        set limit [$core xMin]
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
            continue
        }
        if {[$inst getOrient] eq "MY" && [$other_box xMin] >= $edge && [$other_box xMin] < $limit} {
            set limit [$other_box xMin]
        }
        if {[$inst getOrient] ne "MY" && [$other_box xMax] <= $edge && [$other_box xMax] > $limit} {
            set limit [$other_box xMax]
        }
    }
    set width [microns [expr {abs($limit - $edge)}]]
    if {$narrowest eq "" || $width < $narrowest} {
        set narrowest $width
        set narrowest_name [$inst getName]
    }
    set low [expr {min($edge, $limit)}]
    set high [expr {max($edge, $limit)}]
    set facing_rows 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] >= $low && [$row_box xMax] <= $high && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
            incr facing_rows
        }
    }
    if {$facing_rows == 0} {
        lappend rowless [$inst getName]
    }
}
check pin_channels [expr {$narrowest >= 16.0}] [format "narrowest %.2f um, at %s" $narrowest $narrowest_name]
check pin_channel_rows [expr {[llength $rowless] == 0}] "macros whose pins face no rows: [llength $rowless] [lrange $rowless 0 2]"

# Keep-outs
# No row may come within the row halo of a macro, and no row piece may be
# shorter than 14 um.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set intruding 0
set shortest ""
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set width [microns [$row_box dx]]
    if {$shortest eq "" || $width < $shortest} {
        set shortest $width
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$row_box yMax]} {
            incr intruding
        }
    }
}
check keepout_rows [expr {$intruding == 0}] "$intruding rows inside a macro halo"
check keepout_row_length [expr {$shortest >= 14.0}] [format "shortest row %.2f um" $shortest]

set untapped_rows 0
set taps_by_row [dict create]
foreach tap $taps {
    dict lappend taps_by_row [[$tap getBBox] yMin] [[$tap getBBox] xMin]
}
foreach row [$block getRows] {
    set row_box [$row getBBox]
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
        incr untapped_rows
    }
}
check taps [expr {$untapped_rows == 0}] "[llength $taps] taps, $untapped_rows rows without one"

if {$placed} {
    set inside 0
    foreach inst $cells {
        set cell_box [$inst getBBox]
        foreach macro $macros {
            set box [$macro getBBox]
            if {[$cell_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$cell_box xMax] &&
                [$cell_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$cell_box yMax]} {
                incr inside
            }
        }
    }
    check keepout_cells [expr {$inside == 0}] "$inside cells inside a macro halo"
}

# Pin sides
# Request and writeback pins are on the north edge, L1 pins on the south,
# the L2 port and scan inputs on the west, the MMU link and scan outputs on
# the east. The long edges use M5 and the ends M4.
proc pin_side {bterm} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$box yMax] == [$die yMax]} {
        return [list north [$layer getName]]
    } elseif {[$box yMin] == [$die yMin]} {
        return [list south [$layer getName]]
    } elseif {[$box xMin] == [$die xMin]} {
        return [list west [$layer getName]]
    } elseif {[$box xMax] == [$die xMax]} {
        return [list east [$layer getName]]
    }
    return [list inside [$layer getName]]
}
set sides {
    north M5 {req_* wb_* core_clk core_rst_n scan_en}
    south M5 {l1req_* l1ret_*}
    west M4 {l2req_* l2fill_* scan_in*}
    east M4 {mmu_* scan_out*}
}
set misplaced {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_ports
    set name [$bterm getName]
    set expected ""
    foreach {side layer patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected [list $side $layer]
            }
        }
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name has no pin"
    } elseif {[pin_side $bterm] ne $expected} {
        lappend misplaced "$name on [pin_side $bterm], expected $expected"
    }
}
check pin_sides [expr {[llength $misplaced] == 0}] \
    "$signal_ports ports, [llength $misplaced] misplaced [lrange $misplaced 0 2]"

# Lane slices
# Lane i's bits of the four lane buses lie in slice i of the long edges.
set slice_width [expr {double([$core dx]) / 32}]
set off_slice {}
foreach {bus bits} {req_addr 48 l1req_addr 48 wb_data 32 l1ret_data 32 wb_status 2 req_mask 1 l1req_mask 1 l1ret_mask 1} {
    for {set bit 0} {$bit < 32 * $bits} {incr bit} {
        set bterm [$block findBTerm "$bus\[$bit\]"]
        if {$bterm eq "NULL"} {
            lappend off_slice "$bus\[$bit\] missing"
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set lane [expr {$bit / $bits}]
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set slice_start [expr {[$core xMin] + $lane * $slice_width}]
        if {$centre < $slice_start || $centre > $slice_start + $slice_width} {
            lappend off_slice "$bus\[$bit\]"
        }
    }
}
check lane_slices [expr {[llength $off_slice] == 0}] \
    [format "slices of %.3f um, %d bits outside their lane's slice %s" [microns $slice_width] [llength $off_slice] [lrange $off_slice 0 2]]

set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set far {}
foreach name {core_clk core_rst_n scan_en} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x) > 15 * $dbu} {
        lappend far $name
    }
}
check pins_north_centre [expr {[llength $far] == 0}] "core_clk, core_rst_n and scan_en within 15 um of the centre [join $far]"

# Routing layers
set layers_ok [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && [dict get $settings MAX_ROUTING_LAYER] eq "M7"}]
check routing_settings $layers_ok "MIN_ROUTING_LAYER [dict get $settings MIN_ROUTING_LAYER], MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER]"
set reaching_vias {}
foreach via [$tech getVias] {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} {
            lappend reaching_vias [$via getName]
            break
        }
    }
}
check routing_technology [expr {[llength $reaching_vias] == 0}] "vias that reach above M7: [llength $reaching_vias] [lrange $reaching_vias 0 2]"
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7} {
                incr high_shapes
            }
        }
    }
}
check routing_grid [expr {$high_shapes == 0}] "$high_shapes supply shapes above M7"

# Scan chains
# Follow each chain from scan_in through the scan inputs to scan_out,
# through any buffers and inverters that repair put in, clock cells among them. Lockup latches pass
# the chain on and count for nothing. The last flop reaches its port through an AND gate on scan_en.
proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match D?Lx* $master])} {
                lappend found $inst
            } elseif {[regexp {^(CK)?(BUF|INV)|^HB} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $found
}

proc reaches_port {net port} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[$port getNet] eq $net} {
            return 1
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set through_gate [expr {[string match AND2* $master_name] && [[$iterm getMTerm] getName] eq "A"}]
            if {[$iterm isInputSignal] && ([regexp {^(CK)?(BUF|INV)|^HB} $master_name] || $through_gate)} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return 0
}

set scan_flops 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set plain_flops 0
foreach inst $cells {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
check scan_swap [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops flops without scan"

if {$placed} {
    set lengths {}
    set broken {}
    set on_chains [dict create]
    set heads {}
    set tails {}
    for {set k 0} {$k < 16} {incr k} {
        set net [[$block findBTerm "scan_in\[$k\]"] getNet]
        set length 0
        set last ""
        set steps 0
        while {$net ne "NULL" && $steps < 100000} {
            incr steps
            set next [next_in_chain $net]
            if {[llength $next] != 1} {
                break
            }
            set inst [lindex $next 0]
            if {[string match SDF* [[$inst getMaster] getName]]} {
                incr length
                dict set on_chains [$inst getName] 1
                if {$length == 1} {
                    lappend heads $inst
                }
                set last $inst
                set net [[$inst findITerm QN] getNet]
            } else {
                set net [[$inst findITerm Q] getNet]
            }
        }
        set scan_out [$block findBTerm "scan_out\[$k\]"]
        if {$net eq "NULL" || ![reaches_port $net $scan_out]} {
            lappend broken $k
        }
        lappend tails $last
        lappend lengths $length
    }
    check chains_complete [expr {[llength $broken] == 0}] "chains that do not reach their scan_out: [llength $broken] [join $broken]"
    check chains_cover [expr {[dict size $on_chains] == $scan_flops}] "[dict size $on_chains] of $scan_flops scan flops on a chain"
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest_chain [tcl::mathfunc::min {*}$lengths]
    set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest_chain) / $longest : 100.0}]
    check chains_balance [expr {$spread <= 5.0}] [format "lengths %d to %d, %.2f%% apart, limit 5%%" $shortest_chain $longest $spread]

    # Check chain heads and tails against the ports
    read_sdc $::env(CHECK_SDC)
    set data_inputs [get_ports -filter "direction == input" {req_* wb_ready l1req_ready l1ret_* l2req_ready l2fill_* mmu_tx_ready mmu_rx_valid mmu_rx_data*}]
    set data_outputs [get_ports -filter "direction == output" {req_ready wb_* l1req_* l1ret_ready l2req_* l2fill_ready mmu_tx_* mmu_rx_ready}]
    set input_side [dict create]
    foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells] {
        if {[get_full_name $cell] ne ""} {
            dict set input_side [[sta::sta_to_db_inst $cell] getName] 1
        }
    }
    set output_side [dict create]
    foreach cell [get_fanin -to $data_outputs -startpoints_only -only_cells] {
        if {[get_full_name $cell] ne ""} {
            dict set output_side [[sta::sta_to_db_inst $cell] getName] 1
        }
    }
    set bad_heads 0
    foreach inst $heads {
        if {![dict exists $input_side [$inst getName]]} {
            incr bad_heads
        }
    }
    set bad_tails 0
    foreach inst $tails {
        if {$inst eq "" || ![dict exists $output_side [$inst getName]]} {
            incr bad_tails
        }
    }
    check chains_wrapper [expr {$bad_heads == 0 && $bad_tails == 0}] \
        "$bad_heads chains not headed by an input-port register, $bad_tails not ended by an output-port register"
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
