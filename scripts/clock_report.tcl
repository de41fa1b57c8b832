# Clock tree report

proc fail {message} {
    puts "clock report: FAIL $message"
    exit 1
}

# Check the inputs
foreach name {REPORT_DB REPORT_SDC REPORT_RC REPORT_LIBS REPORT_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(REPORT_DB) $::env(REPORT_SDC) $::env(REPORT_RC) $::env(REPORT_LIBS)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
set spef ""
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    set spef $::env(REPORT_SPEF)
    if {![file readable $spef]} {
        fail "cannot read $spef"
    }
}
set corner $::env(REPORT_CORNER)

# Read the design with its trees built
puts "clock report: reading [file tail $::env(REPORT_DB)] at the $corner corner"
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set clocks [all_clocks]
if {[llength $clocks] == 0} {
    fail "the constraints define no clock"
}

# Find the port registers
# A port register is a register whose data input is reached from a data
# input port, or whose output reaches a data output port, through logic
# alone. Clocks, resets and the scan ports are not data ports, because
# scan_en reaches every flop.
set data_inputs {}
foreach port [all_inputs] {
    if {![regexp {^(core_clk|mmu_clk|core_rst_n|mmu_rst_n|scan_en|scan_in.*)$} [get_full_name $port]]} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
        lappend data_outputs $port
    }
}
set port_cells [dict create]
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells] {
    dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to $data_outputs -startpoints_only -only_cells] {
    dict set port_cells [get_full_name $cell] 1
}
puts "clock report: [llength $data_inputs] data inputs, [llength $data_outputs] data outputs, [dict size $port_cells] cells on port paths"

# Report each clock
proc stats {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

foreach clock $clocks {
    set clock_name [get_name $clock]
    set period [get_property $clock period]

    # Split the sinks into registers and memories
    set register_arrivals {}
    set memory_arrivals {}
    set port_names {}
    set port_arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
            lappend memory_arrivals $arrival
            continue
        }
        lappend register_arrivals $arrival
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $port_cells $cell_name]} {
            lappend port_names $cell_name
            lappend port_arrivals $arrival
        }
    }
    if {[llength $register_arrivals] == 0} {
        fail "$clock_name reaches no register"
    }

    # Insertion delay and spread at the registers
    lassign [stats $register_arrivals] earliest mean latest
    puts [format "clock report: %s %s, %d registers, insertion min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
        $corner $clock_name [llength $register_arrivals] $earliest $mean $latest [expr {$latest - $earliest}]]
    if {[llength $memory_arrivals] > 0} {
        lassign [stats $memory_arrivals] memory_earliest memory_mean memory_latest
        puts [format "clock report: %s %s, %d memory clock pins, arrival min %.1f max %.1f ps" \
            $corner $clock_name [llength $memory_arrivals] $memory_earliest $memory_latest]
    }

    # Skew between registers that share a path
    report_clock_skew -setup -clock $clock -digits 1
    report_clock_skew -hold -clock $clock -digits 1

    # Port registers about the mean arrival
    # The window is 5% of the period either side of the mean.
    set window [expr {0.05 * $period}]
    if {[llength $port_arrivals] == 0} {
        puts "clock report: $corner $clock_name has no port registers"
        continue
    }
    set early_offset [expr {[tcl::mathfunc::min {*}$port_arrivals] - $mean}]
    set late_offset [expr {[tcl::mathfunc::max {*}$port_arrivals] - $mean}]
    set outside {}
    foreach name $port_names arrival $port_arrivals {
        if {abs($arrival - $mean) > $window} {
            lappend outside [list $name [expr {$arrival - $mean}] [expr {abs($arrival - $mean)}]]
        }
    }
    puts [format "clock report: %s %s, %d port registers from %+.1f to %+.1f ps about the mean, %d outside +/-%.1f ps" \
        $corner $clock_name [llength $port_arrivals] $early_offset $late_offset [llength $outside] $window]
    foreach entry [lrange [lsort -real -decreasing -index 2 $outside] 0 4] {
        lassign $entry name offset
        puts [format "clock report: %s %s, outside the window: %s at %+.1f ps" $corner $clock_name $name $offset]
    }
}
puts "clock report: done"
