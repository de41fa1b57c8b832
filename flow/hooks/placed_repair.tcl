# Placed timing repair

# Keep the port buffers
# The previous step put a buffer at every data port. Timing repair may
# otherwise fold an input buffer into the gate behind it and leave the
# port on logic, so each port's own net is kept as it is; repair still
# sizes the buffer and works on the net beyond it. Clock ports are left
# free for the tree builder, and the supply nets for the global connections
# of the cells that later steps add.
# An input that drives more than a lone buffer or inverter gets a buffer of
# its own first: global placement leaves a few such ports.
set added_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK" || [$bterm getName] in {core_clk mmu_clk}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    if {[llength $loads] == 1} {
        set master [[[[lindex $loads 0] getInst] getMaster] getName]
        if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
            continue
        }
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer
    incr added_buffers
}
puts "placed repair: $added_buffers input ports given a buffer"

set kept_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {CLOCK POWER GROUND} || [$bterm getName] in {core_clk mmu_clk}} {
        continue
    }
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
        incr kept_ports
    }
}
puts "placed repair: $kept_ports port nets kept from repair"

# Repair setup on the placed design
# The flow leaves timing repair to the clock tree step. Repairing here
# rebuilds the long buffer chains that slew repair strings along macro
# pins, so the placed slack shows the logic rather than those chains.
estimate_parasitics -placement
puts [format "placed repair: worst slack %.1f ps before" [expr {[sta::worst_slack_cmd max] * 1e12}]]
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
puts [format "placed repair: worst slack %.1f ps after" [expr {[sta::worst_slack_cmd max] * 1e12}]]

source [file join [file dirname [info script]] placed_checks.tcl]
