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
# An input-port register is a flop whose D input a data or control input port
# reaches through logic alone, so it is the first register after that port.
# An output-port register drives a data or control output port through logic
# alone. Clock, reset and scan ports take no part, so the reset synchronizers
# are not port registers. A flop that is both counts as an input-port register.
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

# Pair the synchronizer stages
# A first stage must feed nothing but its own second stage, or the crossing
# check sees a second load behind it. The second stage therefore follows its
# first stage directly in the chain, and never stands on its own.
set followers [dict create]
set followed [dict create]
foreach name $flops {
    if {[string match *first_stage* $name]} {
        set second [string map {first_stage second_stage} $name]
        if {[$block findInst $second] eq "NULL"} {
            utl::error FLW 951 "scan stitch: $name has no second stage $second"
        }
        dict set followers $name $second
        dict set followed $second $name
    }
}
puts "scan stitch: [dict size $followers] synchronizer stage pairs kept together"

# Sort the flops into classes
# An item is one flop, or a synchronizer's first stage with its second.
set classes {input inner output}
foreach class $classes {
    set members($class) {}
}
foreach name $flops {
    if {[dict exists $followed $name]} {
        continue
    }
    lassign [[$block findInst $name] getLocation] x y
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
    set names [list $name]
    if {[dict exists $followers $name]} {
        lappend names [dict get $followers $name]
    }
    lappend members($class) [list $names $x $y $domain $x]
}
foreach class $classes {
    puts "scan stitch: [llength $members($class)] $class items"
}

# Keep each class's mmu_clk flops together
# They are sorted along the long axis as if all stood at their mean position,
# so they fill one or two neighbouring chains and need few lockup latches.
foreach class $classes {
    set x_sum 0
    set count 0
    foreach item $members($class) {
        if {[lindex $item 3] eq "mmu"} {
            incr x_sum [lindex $item 1]
            incr count
        }
    }
    if {$count == 0} {
        continue
    }
    set mean [expr {$x_sum / $count}]
    set keyed {}
    foreach item $members($class) {
        if {[lindex $item 3] eq "mmu"} {
            lset item 4 $mean
        }
        lappend keyed $item
    }
    set members($class) $keyed
}

# Share a class out on top of the chains' lengths so far
# Each share goes to the chain whose length is shortest, which keeps the
# longest chain as short as it can be. Returns the flop count for each chain.
proc fill_shortest {base total} {
    set shares [lrepeat [llength $base] 0]
    for {set unit 0} {$unit < $total} {incr unit} {
        set shortest 0
        for {set k 1} {$k < [llength $base]} {incr k} {
            if {[lindex $base $k] + [lindex $shares $k] < [lindex $base $shortest] + [lindex $shares $shortest]} {
                set shortest $k
            }
        }
        lset shares $shortest [expr {[lindex $shares $shortest] + 1}]
    }
    return $shares
}

# Cut a class into runs from west to east with the given flop counts
proc cut_west_to_east {items shares} {
    set items [lsort -integer -index 4 $items]
    set runs {}
    set run {}
    set k 0
    set filled 0
    set wanted [lindex $shares 0]
    foreach item $items {
        while {$filled >= $wanted && $k < [llength $shares] - 1} {
            lappend runs $run
            set run {}
            incr k
            set wanted [expr {$wanted + [lindex $shares $k]}]
        }
        lappend run $item
        incr filled [llength [lindex $item 0]]
    }
    lappend runs $run
    while {[llength $runs] < [llength $shares]} {
        lappend runs {}
    }
    return $runs
}

proc flop_count {items} {
    set count 0
    foreach item $items {
        incr count [llength [lindex $item 0]]
    }
    return $count
}

# Partition the chains as wrapper chains
# The method is that of A. M. Amory's thesis "Lógica e Escalonamento de Teste
# para Sistemas com Redes Intra-Chip Baseadas em Topologia de Malha" (UFRGS,
# 2007), section 5.3.3, Partitioning and Ordering of Wrapper Chain Items. The
# internal flops are shared out first, then the input-port registers so that
# the longest scan-in length (inputs and internal flops) is smallest, and then
# the output-port registers so that the longest scan-out length (internal flops
# and outputs) is smallest. No functional port carries test data here, so the
# selected-port cells that the method adds last are none. Each share is a run
# of its class from west to east, so each chain covers one slice of the long
# axis.
set zero [lrepeat $chain_count 0]
set runs(inner) [cut_west_to_east $members(inner) [fill_shortest $zero [flop_count $members(inner)]]]
set inner_lengths {}
foreach run $runs(inner) {
    lappend inner_lengths [flop_count $run]
}
set runs(input) [cut_west_to_east $members(input) [fill_shortest $inner_lengths [flop_count $members(input)]]]
set runs(output) [cut_west_to_east $members(output) [fill_shortest $inner_lengths [flop_count $members(output)]]]

# Order a run in a serpentine over horizontal strips
proc serpentine {items dbu strip_um} {
    set strip [expr {int($strip_um * $dbu)}]
    set keyed {}
    foreach item $items {
        lassign $item names x y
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

# Order a chain's classes with the fewest changes of clock domain
# Inputs come first and outputs last. Each part is a serpentine over strips of
# eight rows (2.16 um). Of the strip heights tried from 1.08 to 10 um this one
# gave the least flop-to-flop wire, 91 mm over all placed chains against 148 mm
# with strips of 10 um. Within each class the two domains are taken in
# whichever order hands over between clock trees least often, but a chain
# begins and ends on core_clk registers wherever it can, because the shift
# constraints time scan_in and scan_out against core_clk.
proc order_chain {runs_by_class dbu} {
    set best {}
    set best_cost 999
    foreach first_input {core mmu} {
        foreach first_inner {core mmu} {
            foreach first_output {core mmu} {
                set chain {}
                foreach run $runs_by_class first [list $first_input $first_inner $first_output] {
                    foreach domain [expr {$first eq "core" ? {core mmu} : {mmu core}}] {
                        set part {}
                        foreach item $run {
                            if {[lindex $item 3] eq $domain} {
                                lappend part $item
                            }
                        }
                        lappend chain {*}[serpentine $part $dbu 2.16]
                    }
                }
                set changes 0
                set previous ""
                foreach item $chain {
                    if {$previous ne "" && [lindex $item 3] ne $previous} {
                        incr changes
                    }
                    set previous [lindex $item 3]
                }
                set cost $changes
                if {[lindex $chain 0 3] eq "mmu"} {
                    incr cost 100
                }
                if {[lindex $chain end 3] eq "mmu"} {
                    incr cost 100
                }
                if {$cost < $best_cost} {
                    set best $chain
                    set best_cost $cost
                }
            }
        }
    }
    return $best
}

# Connect a pin to a net, dropping its old net
proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Put a lockup latch behind a flop that hands over to the other clock domain
# The latch is open while the launching clock is low, so the next flop
# captures the launching flop's old value whatever the skew between the trees.
# Changes between gated and free branches of one clock get no latch: sign-off
# times those shift paths, and the flow repairs their hold because scan_en is
# left free in its constraints.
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
set scan_out_gates {}
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance class domain"
for {set k 0} {$k < $chain_count} {incr k} {
    set runs_by_class {}
    foreach class $classes {
        lappend runs_by_class [lindex $runs($class) $k]
    }
    set chain [order_chain $runs_by_class $dbu]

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

    # Link the flops
    set previous_domain ""
    set previous_flop ""
    set position 0
    foreach item $chain {
        lassign $item names x y domain
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set previous_net [add_lockup $previous_flop $k $position]
            incr lockups
        }
        foreach name $names {
            set flop [$block findInst $name]
            reconnect [$flop findITerm SI] $previous_net
            set previous_net [[$flop findITerm QN] getNet]
            set previous_flop $flop
            if {[dict exists $input_registers $name]} {
                set class input
            } elseif {[dict exists $output_registers $name]} {
                set class output
            } else {
                set class inner
            }
            puts $chain_file "$k $position $name $class $domain"
            incr position
        }
        set previous_domain $domain
    }

    # End at scan_out through a gate on scan_en
    # The last flop is a datapath register without reset, so scan_out is
    # forced low outside shift, as in the RTL, and is known after reset. The
    # gate also keeps the last flop's own output port on a separate net.
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    # Sign-off wants a buffer between each port and its logic, so the gate
    # drives the port through one.
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$k"]
    set gated_net [odb::dbNet_create $block "scan_out_${k}_gated"]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm Y] connect $gated_net
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$k"]
    set port_net [odb::dbNet_create $block "scan_out_$k"]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    place_at_port $gate $scan_out
    place_at_port $buffer $scan_out
    lappend scan_out_gates $gate
    if {$old_net ne "NULL"} {
        remove_dead_drivers $old_net
    }
    lappend lengths $position
}
close $chain_file

# Tell buffers and inverters from other cells
# Repair uses clock inverters (CKINVDC) in the tree too.
proc buffer_kind {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    if {$inputs != 1 || $outputs != 1} {
        return ""
    }
    if {[string match *INV* [[$inst getMaster] getName]]} {
        return inverter
    }
    return buffer
}

# Rebuild the scan enable tree
# Timing-driven global placement buffers scan_en like any timed input, which
# gave 2,400 to 12,000 small buffers in up to 25 levels. The tree is rebuilt
# here from the port buffer down, at most 32 loads a net and each buffer among
# its loads, so that it costs about one buffer for every 30 scan flops.
set tree_fanout 32
set port_net [[$block findBTerm scan_en] getNet]
set root_net $port_net
set port_loads {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend port_loads $iterm
    }
}
if {[llength $port_loads] == 1 && [buffer_kind [[lindex $port_loads 0] getInst]] eq "buffer"} {
    foreach iterm [[[lindex $port_loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
            set root_net [$iterm getNet]
        }
    }
}

# Enable the scan_out gates from the tree's root
foreach gate $scan_out_gates {
    [$gate findITerm B] connect $root_net
}

# Collect the old tree and its loads
set old_buffers {}
set sinks {}
set pending [list [list $root_net 0]]
while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [buffer_kind $inst]
        if {$kind ne ""} {
            lappend old_buffers $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pending [list [$out getNet] [expr {$inversions + ($kind eq "inverter")}]]
                }
            }
            continue
        }
        if {$inversions % 2} {
            utl::error FLW 952 "scan stitch: [$inst getName] takes scan_en inverted"
        }
        lassign [$inst getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
}
foreach sink $sinks {
    [lindex $sink 0] disconnect
}
foreach inst $old_buffers {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        odb::dbNet_destroy $net
    }
}

# Build the new tree level by level
# Each level orders its loads in a serpentine, three times as tall as the
# level below, and gives each run of loads one buffer at its centre.
set level 0
set new_buffers 0
set strip_um 10
while {[llength $sinks] > $tree_fanout} {
    set ordered [serpentine $sinks $dbu $strip_um]
    set groups [expr {([llength $ordered] + $tree_fanout - 1) / $tree_fanout}]
    set size [expr {([llength $ordered] + $groups - 1) / $groups}]
    set master [$db findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]]
    set next_sinks {}
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
        set group [lrange $ordered $first [expr {$first + $size - 1}]]
        set index $new_buffers
        set buffer [odb::dbInst_create $block $master "scan_enable_buffer_$index"]
        set net [odb::dbNet_create $block "scan_enable_$index"]
        set x_sum 0
        set y_sum 0
        foreach sink $group {
            lassign $sink iterm x y
            $iterm connect $net
            incr x_sum $x
            incr y_sum $y
        }
        [$buffer findITerm Y] connect $net
        set x [expr {$x_sum / [llength $group]}]
        set y [expr {$y_sum / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next_sinks [list [$buffer findITerm A] $x $y]
        incr new_buffers
    }
    set sinks $next_sinks
    set strip_um [expr {$strip_um * 3}]
    incr level
}
foreach sink $sinks {
    [lindex $sink 0] connect $root_net
}
puts "scan stitch: scan_en tree of $new_buffers buffers in $level levels replaces [llength $old_buffers]"
global_connect

# Report the balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
puts [format "scan stitch: %d chains of %d to %d flops (%.2f%% apart, limit 5%%), %d lockup latches" \
    $chain_count $shortest $longest $spread $lockups]
if {$spread > 5.0} {
    utl::error FLW 950 "scan stitch: chains differ by [format %.2f $spread]%"
}
