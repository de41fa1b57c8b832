# Netlist copy for the equivalence check

# The reference has no scan_out, so the copy keeps it as an inner wire and drops it from the port list. Taps,
# fillers and decaps of a placed netlist have no Liberty view and no function, so they go too.
lassign $argv netlist copy
set channel [open $netlist r]
set text [read $channel]
close $channel

# Drop the port from the module header
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
if {![regsub -- {,\s*scan_out\M} $header "" header]} {
    error "$netlist: scan_out is not in the port list of the first module"
}

# Declare it as a wire
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub -- {output\s+\[15:0\]\s*scan_out\s*;} $body "wire \[15:0\] scan_out;" body]} {
    error "$netlist: no declaration of output scan_out"
}

# Drop physical cells
set physical [regsub -all -- {\n\s*(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);} $body "" body]
puts "Dropped $physical taps, fillers and decaps"

set channel [open $copy w]
puts -nonewline $channel "$header$body"
close $channel
puts "Wrote $copy without the scan_out port"
