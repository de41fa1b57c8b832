# Grid via cleanup

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the V6 cuts of every supply via
proc v6_cuts {box} {
    set cuts {}
    foreach shape [$box getViaBoxes] {
        if {[[$shape getTechLayer] getName] eq "V6"} {
            lappend cuts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $cuts]
}

set vias {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set cuts [v6_cuts $box]
            if {[llength $cuts] > 0} {
                lappend vias [list $box $cuts]
            }
        }
    }
}

# Remove the mesh vias that stand beside a stack's cuts
# The mesh's own V6 vias fall exactly on the cuts of the rail stack at the
# same crossing, except where a rail ends at a macro's halo inside an M7
# strap: the stack there is narrower and its cuts shift off the mesh's. The
# mesh via goes, and the stack still joins the M6 strap to M7.
set bins [dict create]
foreach entry $vias {
    lassign $entry box cuts
    dict lappend bins [expr {[$box xCenter] / $dbu}],[expr {[$box yCenter] / $dbu}] $entry
}
set removed 0
set gone [dict create]
foreach entry $vias {
    lassign $entry box cuts
    set block_via [$box getBlockVia]
    if {$block_via eq "NULL" || ![string match *_288_* [$block_via getName]]} {
        continue
    }
    set x [expr {[$box xCenter] / $dbu}]
    set y [expr {[$box yCenter] / $dbu}]
    set clash 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$x + $dx}],[expr {$y + $dy}]
            if {![dict exists $bins $key]} {
                continue
            }
            foreach other [dict get $bins $key] {
                lassign $other other_box other_cuts
                if {$other_box eq $box || $other_cuts eq $cuts || [dict exists $gone $other_box]} {
                    continue
                }
                if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] &&
                    [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
                    set clash 1
                }
            }
        }
    }
    if {$clash} {
        dict set gone $box 1
        odb::dbSBox_destroy $box
        incr removed
    }
}
puts "grid vias: $removed mesh vias removed beside shifted stack cuts, of [llength $vias] with V6 cuts"

source [file join [file dirname [info script]] grid_report.tcl]
