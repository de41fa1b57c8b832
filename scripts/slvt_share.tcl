# SLVT share of a netlist

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh slvt_share.tcl NETLIST.v"
    exit 2
}
set netlist [lindex $argv 0]
set limit_pct 25.0

# Count instances by threshold flavour
set keywords {module input output inout wire reg assign supply0 supply1 endmodule}
set total 0
set slvt 0
set channel [open $netlist r]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell name]} {
        continue
    }
    if {$cell in $keywords} {
        continue
    }
    incr total
    if {[string match *_SL $cell]} {
        incr slvt
    }
}
close $channel

if {$total == 0} {
    puts "SLVT share: no instances found in $netlist"
    exit 1
}

set share [expr {100.0 * $slvt / $total}]
puts [format "SLVT share: %d of %d instances (%.2f%%), limit %.0f%%, in %s" $slvt $total $share $limit_pct $netlist]
if {$share > $limit_pct} {
    puts "SLVT share: FAIL"
    exit 1
}
puts "SLVT share: PASS"
