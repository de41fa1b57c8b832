#!/usr/bin/env tclsh
# Kit cell names for netlist simulation

# Read the arguments
# The kit's models exist only for the RVT cells, while the netlist uses the
# LVT and SLVT flavours. Each model is read in place, and a module of each
# other flavour instantiates the RVT cell of the same function. Cells that the
# project models itself (after --own) are left out.
set own_at [lsearch -exact $argv --own]
if {$own_at < 0} {
    set own_paths {}
    set kit_paths [lrange $argv 1 end]
} else {
    set own_paths [lrange $argv [expr {$own_at + 1}] end]
    set kit_paths [lrange $argv 1 [expr {$own_at - 1}]]
}
if {[llength $kit_paths] < 1} {
    puts stderr "usage: scan_cell_models.tcl OUTPUT.v KIT_MODEL.v... \[--own MODEL.v...\]"
    exit 2
}
set output_path [lindex $argv 0]
set flavours {L SL}

# Collect the cells that the project models
set own_cells {}
foreach path $own_paths {
    set handle [open $path]
    foreach {whole name} [regexp -all -inline -line {^\s*module\s+([A-Za-z0-9_]+)} [read $handle]] {
        lappend own_cells $name
    }
    close $handle
}

# Read the module headers and port directions
set modules {}
foreach path $kit_paths {
    if {![file readable $path]} {
        puts stderr "scan cell models: cannot read $path"
        exit 1
    }
    set handle [open $path]
    set name ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*module\s+([A-Za-z0-9_]+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;} $line -> name ports]} {
            set port_list {}
            foreach port [split $ports ,] {
                lappend port_list [string trim $port]
            }
            set directions {}
        } elseif {$name ne "" && [regexp {^\s*(input|output)\s+([^;]+);} $line -> direction names]} {
            foreach port [split $names ,] {
                lappend directions [string trim $port] $direction
            }
        } elseif {$name ne "" && [regexp {^\s*endmodule} $line]} {
            foreach port $port_list {
                if {![dict exists $directions $port]} {
                    puts stderr "scan cell models: no direction for $name port $port in $path"
                    exit 1
                }
            }
            if {![dict exists $modules $name]} {
                dict set modules $name [list $port_list $directions]
            }
            set name ""
        }
    }
    close $handle
}
if {[dict size $modules] == 0} {
    puts stderr "scan cell models: no cell module found"
    exit 1
}

# Write one module for each other flavour
set handle [open $output_path w]
puts $handle "// Kit cells under their LVT and SLVT names"
dict for {name entry} $modules {
    lassign $entry port_list directions
    foreach flavour $flavours {
        if {"${name}_ASAP7_75t_$flavour" in $own_cells} {
            continue
        }
        puts $handle ""
        if {[llength $port_list] == 0} {
            puts $handle "module ${name}_ASAP7_75t_$flavour;"
            puts $handle "endmodule"
            continue
        }
        puts $handle "module ${name}_ASAP7_75t_$flavour ([join $port_list {, }]);"
        foreach port $port_list {
            puts $handle "    [dict get $directions $port] $port;"
        }
        set connections {}
        foreach port $port_list {
            lappend connections ".$port\($port\)"
        }
        puts $handle "    ${name}_ASAP7_75t_R kit_cell ([join $connections {, }]);"
        puts $handle "endmodule"
    }
}
close $handle
puts "scan cell models: [dict size $modules] kit cells in [llength $flavours] flavours written to $output_path,\
    [llength $own_cells] modelled by the project"
