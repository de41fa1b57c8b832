# Scan chain report

set chain_count 16
set length_limit_pct 5.0

# Allow twice the stitch hook's 32 loads on a scan_en net, because the clock
# tree step clones clock gates onto the enable nets (42 gates on one net seen).
set scan_en_fanout_limit [expr {[info exists ::env(SCAN_EN_MAX_FANOUT)] ? $::env(SCAN_EN_MAX_FANOUT) : 64}]

set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

# Load the design
# The router reads its own database (SCAN_DB), or a DEF (SCAN_DEF) with the
# LEF files in SCAN_LEFS.
if {[info exists ::env(SCAN_DB)]} {
    if {![file readable $::env(SCAN_DB)]} {
        puts "FAIL cannot read the database $::env(SCAN_DB)"
        exit 1
    }
    puts "scan chains: reading $::env(SCAN_DB)"
    read_db $::env(SCAN_DB)
} elseif {[info exists ::env(SCAN_DEF)] && [info exists ::env(SCAN_LEFS)]} {
    foreach lef $::env(SCAN_LEFS) {
        read_lef $lef
    }
    puts "scan chains: reading $::env(SCAN_DEF)"
    read_def $::env(SCAN_DEF)
} else {
    puts "FAIL give SCAN_DB, or SCAN_DEF and SCAN_LEFS"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL no block in the design"
    exit 1
}

# Sort the instances by kind
# Any cell with a single signal input that is not sequential is a buffer here,
# which covers repair, hold and clock buffers as well as inverters.
proc kind_of {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[regexp {^SDF} $name]} {
        return flop
    }
    if {[regexp {^DFF} $name]} {
        return plain_flop
    }
    if {[regexp {^(DLL|DHL)} $name]} {
        return latch
    }
    if {[regexp {^ICG} $name]} {
        return gate
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    if {$inputs == 1 && $outputs == 1} {
        if {[string match *INV* $name]} {
            return inverter
        }
        return buffer
    }
    return logic
}

set flops {}
foreach inst [$block getInsts] {
    set kind [kind_of $inst]
    set kinds([$inst getName]) $kind
    if {$kind eq "flop" || $kind eq "plain_flop"} {
        lappend flops [$inst getName]
    }
}
puts "scan chains: [llength $flops] flip-flops"

# Find the driver of a net
# Returns {port NAME}, {pin INST MTERM}, or {none}.
proc driver_of {net} {
    if {$net eq "NULL"} {
        return {none}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    return {none}
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Trace a scan input back to the flop or port that feeds it
# Returns {flop INST inversions lockups LATCHES} or {port NAME inversions lockups LATCHES},
# or {broken REASON}.
proc trace_back {iterm} {
    global kinds
    set inversions 0
    set latches {}
    set net [$iterm getNet]
    for {set step 0} {$step < 1000} {incr step} {
        set driver [driver_of $net]
        switch [lindex $driver 0] {
            none {
                return [list broken "net [expr {$net eq {NULL} ? {(none)} : [$net getName]}] has no driver"]
            }
            port {
                return [list port [lindex $driver 1] $inversions $latches]
            }
        }
        lassign $driver - inst mterm
        set kind $kinds([$inst getName])
        switch $kind {
            flop {
                if {$mterm ne "QN"} {
                    return [list broken "driven by [$inst getName]/$mterm"]
                }
                return [list flop $inst $inversions $latches]
            }
            latch {
                lappend latches $inst
                set net [[$inst findITerm D] getNet]
            }
            inverter {
                incr inversions
                set net [[input_pin $inst] getNet]
            }
            buffer {
                set net [[input_pin $inst] getNet]
            }
            default {
                return [list broken "driven by [[$inst getMaster] getName] [$inst getName]"]
            }
        }
    }
    return [list broken "no end after 1000 cells"]
}

# Find the clock port behind a clock pin
proc clock_root {net} {
    global clock_roots kinds
    if {$net eq "NULL"} {
        return none
    }
    set name [$net getName]
    if {[info exists clock_roots($name)]} {
        return $clock_roots($name)
    }
    set driver [driver_of $net]
    set root none
    if {[lindex $driver 0] eq "port"} {
        set root [lindex $driver 1]
    } elseif {[lindex $driver 0] eq "pin"} {
        set inst [lindex $driver 1]
        switch $kinds([$inst getName]) {
            gate {
                set root [clock_root [[$inst findITerm CLK] getNet]]
            }
            buffer - inverter {
                set root [clock_root [[input_pin $inst] getNet]]
            }
        }
    }
    set clock_roots($name) $root
    return $root
}

# Find the clock gate or port that a clock pin hangs on
proc clock_branch {net} {
    global clock_branches kinds
    if {$net eq "NULL"} {
        return none
    }
    set name [$net getName]
    if {[info exists clock_branches($name)]} {
        return $clock_branches($name)
    }
    set driver [driver_of $net]
    set branch none
    if {[lindex $driver 0] eq "port"} {
        set branch [lindex $driver 1]
    } elseif {[lindex $driver 0] eq "pin"} {
        set inst [lindex $driver 1]
        switch $kinds([$inst getName]) {
            gate {
                set branch [$inst getName]
            }
            buffer - inverter {
                set branch [clock_branch [[input_pin $inst] getNet]]
            }
        }
    }
    set clock_branches($name) $branch
    return $branch
}

# Find the port registers
# An input-port register is a flop whose D input a data or control input port
# reaches through logic alone. An output-port register is a flop whose output
# reaches a data or control output port through logic alone. Clocks, resets and
# scan ports are left out, so the reset synchronizers are not port registers.
set excluded {core_clk mmu_clk core_rst_n mmu_rst_n scan_en scan_in* scan_out*}
proc excluded_port {name} {
    global excluded
    foreach pattern $excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set pending {}
set output_nets {}
foreach bterm [$block getBTerms] {
    if {[excluded_port [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        lappend pending [$bterm getNet]
    } else {
        lappend output_nets [$bterm getNet]
    }
}

array set seen {}
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[info exists seen([$net getName])]} {
        continue
    }
    set seen([$net getName]) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        switch $kinds([$inst getName]) {
            flop {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    set input_register([$inst getName]) 1
                }
            }
            logic - buffer - inverter {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
}

array unset seen
set pending $output_nets
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[info exists seen([$net getName])]} {
        continue
    }
    set seen([$net getName]) 1
    set driver [driver_of $net]
    if {[lindex $driver 0] ne "pin"} {
        continue
    }
    set inst [lindex $driver 1]
    switch $kinds([$inst getName]) {
        flop {
            set output_register([$inst getName]) 1
        }
        logic - buffer - inverter {
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                    lappend pending [$in getNet]
                }
            }
        }
    }
}
puts "scan chains: [array size input_register] input-port registers, [array size output_register] output-port registers"

proc class_of {name} {
    global input_register output_register
    if {[info exists input_register($name)]} {
        return input
    }
    if {[info exists output_register($name)]} {
        return output
    }
    return inner
}

# Pass through the AND gate that holds scan_out low outside shift
# Its B input must come from scan_en through buffers alone.
proc scan_out_gate {inst k} {
    if {![string match AND2* [[$inst getMaster] getName]]} {
        return [list broken "scan_out\[$k\] driven by [[$inst getMaster] getName] [$inst getName]"]
    }
    set enable [trace_back [$inst findITerm B]]
    if {[lindex $enable 0] ne "port" || [lindex $enable 1] ne "scan_en" || [lindex $enable 2] % 2} {
        return [list broken "scan_out\[$k\] gate [$inst getName] is not enabled by scan_en"]
    }
    return [trace_back [$inst findITerm A]]
}

# Walk each chain from its scan output back to its scan input
set lengths {}
set table {}
set chain_lines {}
array set chain_of {}
for {set k 0} {$k < $chain_count} {incr k} {
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set scan_in_name "scan_in\[$k\]"
    if {$scan_out eq "NULL"} {
        fail "chain $k: no port scan_out\[$k\]"
        continue
    }

    # Start from the buffer that drives the port
    set driver [driver_of [$scan_out getNet]]
    if {[lindex $driver 0] ne "pin"} {
        fail "chain $k: scan_out\[$k\] is not driven by a cell"
        continue
    }
    set inst [lindex $driver 1]
    set inversions 0
    set lockups 0
    set branch_changes 0
    set distance 0
    set order {}
    set broken ""
    switch $kinds([$inst getName]) {
        flop {
            set step [list flop $inst 0 {}]
        }
        buffer - inverter {
            # Walk back through the port's buffers to the gate or the last flop
            while {$kinds([$inst getName]) eq "buffer" || $kinds([$inst getName]) eq "inverter"} {
                if {$kinds([$inst getName]) eq "inverter"} {
                    incr inversions
                }
                set driver [driver_of [[input_pin $inst] getNet]]
                if {[lindex $driver 0] ne "pin"} {
                    break
                }
                set inst [lindex $driver 1]
            }
            switch $kinds([$inst getName]) {
                flop {
                    set step [list flop $inst 0 {}]
                }
                logic {
                    set step [scan_out_gate $inst $k]
                }
                default {
                    set step [list broken "scan_out\[$k\] driven through [$inst getName]"]
                }
            }
        }
        logic {
            set step [scan_out_gate $inst $k]
        }
        default {
            set step [list broken "scan_out\[$k\] driven by [$inst getName]"]
        }
    }

    # Follow scan inputs until the chain's port
    while {1} {
        set what [lindex $step 0]
        if {$what eq "broken"} {
            set broken [lindex $step 1]
            break
        }
        lassign $step what item step_inversions latches
        incr inversions $step_inversions
        incr lockups [llength $latches]
        if {$what eq "port"} {
            if {$item ne $scan_in_name} {
                set broken "reaches port $item"
            }
            break
        }
        set name [$item getName]
        if {[info exists chain_of($name)]} {
            set broken "$name is already in chain $chain_of($name)"
            break
        }
        set chain_of($name) $k
        incr inversions

        # Check the clock domain change at this hand-over
        if {[llength $order] > 0} {
            set next [lindex $order 0]
            set next_root [clock_root [[[$block findInst $next] findITerm CLK] getNet]]
            set root [clock_root [[$item findITerm CLK] getNet]]
            if {$root ne $next_root && [llength $latches] == 0} {
                set broken "$name ($root) hands over to $next ($next_root) without a lockup latch"
                break
            }
            foreach latch $latches {
                if {[clock_root [[$latch findITerm CLK] getNet]] ne $root} {
                    set broken "lockup latch [$latch getName] after $name is not clocked from $root"
                }
            }
            if {$broken ne ""} {
                break
            }
            lassign [$item getLocation] x y
            lassign [[$block findInst $next] getLocation] next_x next_y
            set distance [expr {$distance + abs($x - $next_x) + abs($y - $next_y)}]
            if {$root eq $next_root && [clock_branch [[$item findITerm CLK] getNet]] ne [clock_branch [[[$block findInst $next] findITerm CLK] getNet]]} {
                incr branch_changes
            }
        }
        set order [linsert $order 0 $name]
        set step [trace_back [$item findITerm SI]]
    }
    if {$broken ne ""} {
        fail "chain $k broken after [llength $order] flops: $broken"
        continue
    }

    # Count port registers at the head and the tail
    set classes {}
    foreach name $order {
        lappend classes [class_of $name]
    }
    set head 0
    while {$head < [llength $classes] && [lindex $classes $head] eq "input"} {
        incr head
    }
    set tail 0
    while {$tail < [llength $classes] && [lindex $classes end-$tail] eq "output"} {
        incr tail
    }
    set inputs [llength [lsearch -all -exact $classes input]]
    set outputs [llength [lsearch -all -exact $classes output]]
    if {$inputs != $head} {
        fail "chain $k: [expr {$inputs - $head}] input-port registers are not at the head"
    }
    if {$outputs != $tail} {
        fail "chain $k: [expr {$outputs - $tail}] output-port registers are not at the tail"
    }

    # Check that each synchronizer's first stage hands over to its own second stage
    for {set position 0} {$position < [llength $order]} {incr position} {
        set name [lindex $order $position]
        if {![string match *first_stage* $name]} {
            continue
        }
        set second [string map {first_stage second_stage} $name]
        if {[lindex $order [expr {$position + 1}]] ne $second} {
            set next [expr {$position + 1 < [llength $order] ? [lindex $order [expr {$position + 1}]] : "scan_out\[$k\]"}]
            fail "chain $k: synchronizer stage $name hands over to $next"
        }
    }

    # Check that the chain begins and ends on core_clk registers
    foreach end [list [lindex $order 0] [lindex $order end]] {
        set root [clock_root [[[$block findInst $end] findITerm CLK] getNet]]
        if {$root ne "core_clk"} {
            fail "chain $k: end register $end is clocked from $root"
        }
    }

    set length [llength $order]
    lappend lengths $length
    set inverted [expr {$inversions % 2}]
    lappend chain_lines "chain $k length $length inverted $inverted"
    set wire [expr {round(double($distance) / [$block getDbUnitsPerMicron])}]
    lappend table [list $k $length $head $tail $lockups $branch_changes $wire $inverted [lindex $order 0] [lindex $order end]]
}

# Print the chain table
# The gates column counts hand-overs between clock gate branches of one clock,
# and the wire column the Manhattan distance from flop to flop in um.
puts [format "%-5s %7s %6s %7s %7s %5s %6s %8s  %s" chain length inputs outputs lockups gates wire inverted "head ... tail"]
foreach row $table {
    lassign $row k length head tail lockups gates wire inverted first last
    puts [format "%-5d %7d %6d %7d %7d %5d %6d %8d  %s ... %s" $k $length $head $tail $lockups $gates $wire $inverted $first $last]
}

# Check the balance
if {[llength $lengths] == $chain_count} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
    puts [format "scan chains: %d to %d flops, %.2f%% apart (limit %.1f%%)" $shortest $longest $spread $length_limit_pct]
    if {$spread > $length_limit_pct} {
        fail [format "chain lengths differ by %.2f%%" $spread]
    }
}

# Check that every flop is in a chain
set outside {}
foreach name $flops {
    if {![info exists chain_of($name)]} {
        lappend outside $name
    }
}
if {[llength $outside] > 0} {
    fail "[llength $outside] flip-flops in no chain, first [lrange $outside 0 4]"
} else {
    puts "scan chains: every flip-flop is in a chain"
}

# Trace the scan enable tree
set scan_en [$block findBTerm scan_en]
set pending [list [$scan_en getNet]]
set tree_buffers 0
set depth 0
set widest 0
set widest_net ""
set enabled 0
set leaves {}
while {[llength $pending] > 0} {
    set next_level {}
    foreach net $pending {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set kind $kinds([$inst getName])
            set pin [[$iterm getMTerm] getName]
            if {($kind eq "flop" || $kind eq "gate") && $pin eq "SE"} {
                incr enabled
                set scan_enabled([$inst getName]) 1
            } elseif {$kind eq "buffer" || $kind eq "inverter"} {
                incr tree_buffers
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next_level [$out getNet]
                    }
                }
            } else {
                lappend leaves "[$inst getName]/$pin"
            }
        }
        if {$loads > $widest} {
            set widest $loads
            set widest_net [$net getName]
        }
    }
    set pending $next_level
    incr depth
}
puts "scan chains: scan_en tree of $tree_buffers buffers in [expr {$depth - 1}] levels reaches $enabled scan enable pins,\
    widest net $widest_net with $widest loads (limit $scan_en_fanout_limit)"
if {$widest > $scan_en_fanout_limit} {
    fail "scan_en net $widest_net drives $widest loads"
}
if {[llength $leaves] > 0} {
    puts "scan chains: scan_en also reaches [llength $leaves] other pins, first [lrange $leaves 0 4]"
}
set missing 0
foreach name $flops {
    if {![info exists scan_enabled($name)]} {
        incr missing
    }
}
if {$missing > 0} {
    fail "$missing flip-flops have a scan enable that scan_en does not reach"
}

# Write the expected chains for the shift simulation
if {[info exists ::env(SCAN_CHAIN_FILE)] && [llength $chain_lines] > 0} {
    set handle [open $::env(SCAN_CHAIN_FILE) w]
    puts $handle [join $chain_lines \n]
    close $handle
    puts "scan chains: wrote $::env(SCAN_CHAIN_FILE)"
}

if {[llength $failures] > 0} {
    puts "scan chains: FAIL ([llength $failures] problems)"
    exit 1
}
puts "scan chains: PASS"
exit 0
