# Clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's estimate is 51 ohm/um, close to M2. The tree runs on M5
# (19 ohm/um), so its buffers are sized for that layer.
foreach corner [sta::corners] {
    set_wire_rc -clock -layer M5 -corner [$corner name]
}

# Take the memories off the clock nets
# The tree builder would put the 16 memories on a macro tree of their own,
# clocked well before the registers around them. Their clock pins are
# disconnected here and joined to the register tree after it is built.
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {clk wclk rclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 970 "clock tree: [$inst getName]/$pin_name has no clock net"
        }
        lappend ::memory_clock_pins [list [$inst getName] $pin_name [$net getName]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $::memory_clock_pins] memory clock pins taken off their nets"
if {[llength $::memory_clock_pins] != 18} {
    utl::error FLW 971 "clock tree: expected 18 memory clock pins, found [llength $::memory_clock_pins]"
}

# Split large clock gates
# A gate that drives many registers sits high in its tree, so its enable
# must arrive a whole subtree ahead of the registers' data. Each gate with
# more than 16 loads is copied once for every group of nearby loads, and
# every copy stands among its own group. Groups of 16 left 60 ps more setup
# slack after the tree than groups of 48, and fewer hold cells.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_loads [lrange $sorted $half end] $limit]]
}

set gate_limit 16
set split_gates 0
set gate_copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] <= $gate_limit} {
        continue
    }
    set groups [split_loads $loads $gate_limit]
    set index 0
    foreach group $groups {
        set xs [lmap load $group {lindex $load 1}]
        set ys [lmap load $group {lindex $load 2}]
        set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
        set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
        if {$index == 0} {
            $gate setLocation $x $y
            incr index
            continue
        }
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
        foreach pin_name {CLK ENA} {
            [$copy findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
        }

        # Take the test enable from a register of the group
        # Its scan_en net is a leaf of the scan enable tree beside the group,
        # so the copies do not pile up on the original gate's leaf.
        set test_enable [[$gate findITerm SE] getNet]
        foreach load $group {
            set load_enable [[[lindex $load 0] getInst] findITerm SE]
            if {$load_enable ne "NULL" && [$load_enable getNet] ne "NULL"} {
                set test_enable [$load_enable getNet]
                break
            }
        }
        [$copy findITerm SE] connect $test_enable
        [$copy findITerm GCLK] connect $copy_net
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
        incr gate_copies
    }
    incr split_gates
}
global_connect
puts "clock tree: $split_gates clock gates split into $gate_copies more copies of at most $gate_limit loads"

# Feed the split gates' enables through placed trees
# A gate's enable now reaches every copy of the gate, up to several hundred
# across the block. Slew repair strings such a net along one chain of
# buffers (eight in a row, 330 ps, on the L1 request gate), so each enable
# with more than eight gate loads gets a tree instead. The gates are split by
# place into groups of at most eight, a buffer at the centre of each group
# drives it, and the buffers are grouped again until the net itself drives
# eight or fewer.
set enable_fanout 8
set db [ord::get_db]
set leaf_buffer [$db findMaster BUFx4f_ASAP7_75t_L]
set trunk_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set enable_nets {}
foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]]} {
        set enable_net [[$gate findITerm ENA] getNet]
        if {$enable_net ne "NULL" && [lsearch -exact $enable_nets $enable_net] < 0} {
            lappend enable_nets $enable_net
        }
    }
}
set trees 0
set enable_buffers 0
foreach enable_net $enable_nets {
    set loads {}
    foreach iterm [$enable_net getITerms] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA"} {
            lassign [$inst getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] <= $enable_fanout} {
        continue
    }
    set master $leaf_buffer
    while {[llength $loads] > $enable_fanout} {
        set drivers {}
        foreach group [split_loads $loads $enable_fanout] {
            set xs [lmap load $group {lindex $load 1}]
            set ys [lmap load $group {lindex $load 2}]
            set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
            set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
            set buffer [odb::dbInst_create $block $master "enable_buffer_$enable_buffers"]
            set buffer_net [odb::dbNet_create $block "enable_net_$enable_buffers"]
            [$buffer findITerm A] connect $enable_net
            [$buffer findITerm Y] connect $buffer_net
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $buffer_net
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend drivers [list [$buffer findITerm A] $x $y]
            incr enable_buffers
        }
        set loads $drivers
        set master $trunk_buffer
    }
    incr trees
}
puts "clock tree: $trees gate enables fed through trees of $enable_buffers buffers"
