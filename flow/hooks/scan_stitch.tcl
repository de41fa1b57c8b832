# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]
    }
}
puts "scan stitch: [llength $flops] scan flops"

# Find the port registers
# Input-port registers capture a data input in their cone, and output-port
# registers drive a data output. Both sets come from the timing graph.
set data_inputs [get_ports -filter "direction == input" {req_* wb_ready l1req_ready l1ret_* l2req_ready l2fill_* mmu_tx_ready mmu_rx_valid mmu_rx_data*}]
set data_outputs [get_ports -filter "direction == output" {req_ready wb_* l1req_* l1ret_ready l2req_* l2fill_ready mmu_tx_* mmu_rx_ready}]
proc database_names {cells} {
    set names [dict create]
    foreach cell $cells {
        if {[get_full_name $cell] ne ""} {
            dict set names [[sta::sta_to_db_inst $cell] getName] 1
        }
    }
    return $names
}
set input_registers [database_names [get_fanout -from $data_inputs -endpoints_only -only_cells]]
set output_registers [database_names [get_fanin -to $data_outputs -startpoints_only -only_cells]]

# Find each flop's clock domain
set mmu_registers [database_names [all_registers -clock mmu_clk -cells]]

# Sort the flops into classes
set classes {input inner output}
foreach class $classes {
    set members($class) {}
}
foreach name $flops {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    if {[dict exists $mmu_registers $name]} {
        set domain mmu
    } else {
        set domain core
    }
    if {[dict exists $input_registers $name]} {
        set class input
    } elseif {[dict exists $output_registers $name]} {
        set class output
    } else {
        set class inner
    }
    lappend members($class) [list $name $x $y $domain $class]
}
foreach class $classes {
    puts "scan stitch: [llength $members($class)] $class registers"
}

# Split each class into 16 runs from west to east
# Every chain gets a near-equal share of each class, so lengths differ by
# at most one flop for each class. The MMU flops sit at the east end, so
# only the last chains hold them.
proc split_west_to_east {items parts} {
    set items [lsort -integer -index 1 $items]
    set total [llength $items]
    set runs {}
    for {set k 0} {$k < $parts} {incr k} {
        set first [expr {($k * $total) / $parts}]
        set last [expr {(($k + 1) * $total) / $parts - 1}]
        lappend runs [lrange $items $first $last]
    }
    return $runs
}

# Order a run in a serpentine over strips 10 um tall
proc serpentine {items dbu} {
    set strip [expr {10 * $dbu}]
    set keyed {}
    foreach item $items {
        lassign $item name x y
        set row [expr {$y / $strip}]
        if {$row % 2} {
            set along [expr {-$x}]
        } else {
            set along $x
        }
        lappend keyed [list $row $along $item]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

foreach class $classes {
    set runs($class) [split_west_to_east $members($class) $chain_count]
}

# Group a run by clock domain in the given order
proc by_domain {items order dbu} {
    set grouped {}
    foreach domain $order {
        set part {}
        foreach item $items {
            if {[lindex $item 3] eq $domain} {
                lappend part $item
            }
        }
        lappend grouped {*}[serpentine $part $dbu]
    }
    return $grouped
}

# Connect a pin to a net, dropping its old net
proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Put a lockup latch behind a flop that hands over to the other clock domain
# The latch is open while the launching clock is low, so the next flop
# captures the launching flop's old value whatever the skew between the trees.
proc add_lockup {flop chain index} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    regexp {_ASAP7_75t_([A-Z]+)$} [[$flop getMaster] getName] -> flavour
    if {[string match SDFL* [[$flop getMaster] getName]]} {
        set latch_master DHLx1_ASAP7_75t_$flavour
    } else {
        set latch_master DLLx1_ASAP7_75t_$flavour
    }
    set latch [odb::dbInst_create $block [$db findMaster $latch_master] "scan_lockup_${chain}_$index"]
    set latch_out [odb::dbNet_create $block "scan_lockup_${chain}_${index}_q"]
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    [$latch findITerm D] connect [[$flop findITerm QN] getNet]
    [$latch findITerm Q] connect $latch_out
    lassign [$flop getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $latch_out
}

# Remove the cells that drove a net which now has no load
# A scan output tied low in the netlist leaves its tie cell, and any buffer
# after it, without a load once the port is stitched.
proc remove_dead_drivers {net} {
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
            continue
        }
        set driver_pin [lindex [$net getITerms] 0]
        if {![$driver_pin isOutputSignal]} {
            continue
        }
        set driver [$driver_pin getInst]
        set inputs {}
        set other_outputs 0
        foreach iterm [$driver getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getNet] eq $net} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                incr other_outputs
            }
        }
        if {$other_outputs > 0} {
            continue
        }
        lappend pending {*}$inputs
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

# Put a port buffer inside the core next to its pin
proc place_at_port {inst port} {
    set core [[ord::get_db_block] getCoreArea]
    set pin [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Stitch the chains
set lengths {}
set lockups 0
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance class domain"
for {set k 0} {$k < $chain_count} {incr k} {
    # Core flops start and end the chain, so the MMU flops of the three
    # classes follow one another.
    set chain [concat \
        [by_domain [lindex $runs(input) $k] {core mmu} $dbu] \
        [by_domain [lindex $runs(inner) $k] {mmu core} $dbu] \
        [by_domain [lindex $runs(output) $k] {mmu core} $dbu]]

    # Start at scan_in through a buffer
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_$k"]
        $scan_in connect $port_net
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$k"]
    set previous_net [odb::dbNet_create $block "scan_in_${k}_buffered"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $previous_net
    place_at_port $buffer $scan_in
    set previous_domain core
    set previous_flop ""
    set position 0
    foreach item $chain {
        lassign $item name x y domain class
        set flop [$block findInst $name]
        if {$domain ne $previous_domain && $previous_flop ne ""} {
            set previous_net [add_lockup $previous_flop $k $position]
            incr lockups
        }
        reconnect [$flop findITerm SI] $previous_net
        set previous_net [[$flop findITerm QN] getNet]
        set previous_flop $flop
        set previous_domain $domain
        puts $chain_file "$k $position $name $class $domain"
        incr position
    }

    # End at scan_out through a buffer
    # The last flop also drives its own output port, so the buffer keeps the
    # two ports on separate nets. Sign-off also wants a buffer at each port.
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$k"]
    set port_net [odb::dbNet_create $block "scan_out_$k"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    place_at_port $buffer $scan_out
    if {$old_net ne "NULL"} {
        remove_dead_drivers $old_net
    }
    lappend lengths $position
}
close $chain_file
global_connect

# Report the balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts [format "scan stitch: %d chains of %d to %d flops (%.2f%% apart, limit 5%%), %d lockup latches" \
    $chain_count $shortest $longest $spread $lockups]
if {$spread > 5.0} {
    utl::error FLW 950 "scan stitch: chains differ by [format %.2f $spread]%"
}
