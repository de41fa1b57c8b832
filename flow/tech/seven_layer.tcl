# Seven-layer ASAP7 technology

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh seven_layer.tcl PLATFORM_DIR OUT_DIR"
    exit 2
}
lassign $argv platform out_dir
file mkdir $out_dir

# Layers of the cost-reduced stack
# Only definitions that name a dropped layer go.
set dropped {M8 M9 V7 V8}
set dropped_pattern {(?:^|[^A-Za-z0-9])(?:M8|M9|V7|V8)(?![A-Za-z0-9])}

# Layers that leave the technology LEF
# V9 and Pad go too, with Pad's tracks, because with M9 gone V9 has no via,
# and the router's design rule check stops on a cut layer without one
# (DRT-0233).
set lef_dropped [concat $dropped V9 Pad]
set lef_dropped_pattern {(?:^|[^A-Za-z0-9])(?:M8|M9|V7|V8|V9|Pad)(?![A-Za-z0-9])}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "  wrote $path"
}

# Stop on a layer missing from a kit file, or on one left behind
proc require_found {what expected found} {
    foreach layer $expected {
        if {$layer ni $found} {
            error "$what: layer $layer not found in the kit, so the kit is not the one this script was written for"
        }
    }
}

proc require_gone {what text pattern} {
    if {[regexp -line -- "^.*$pattern.*\$" $text line]} {
        error "$what: a dropped layer is still named: [string trim $line]"
    }
}

# Technology LEF
# Drop the dropped layers' blocks and every via or via rule with a shape on one of them.
set lef_in [file join $platform lef asap7_tech_1x_201209.lef]
puts "Reading $lef_in"
set kept {}
set found {}
set block {}
set block_name ""
set drop_block 0
foreach line [split [read_text $lef_in] "\n"] {
    if {$block_name eq ""} {
        if {[regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)[^;]*$} $line -> kind name]} {
            set block_name $name
            set block [list $line]
            set drop_block [expr {$kind eq "LAYER" && $name in $lef_dropped}]
            if {$drop_block} {
                lappend found $name
            }
            continue
        }
        lappend kept $line
        continue
    }
    lappend block $line

    # Drop vias and via rules that use a dropped layer
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $lef_dropped} {
        set drop_block 1
    }

    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $block_name} {
        if {$drop_block} {
            puts "  dropped [lindex [string trim [lindex $block 0]] 0] $block_name"
        } else {
            lappend kept {*}$block
        }
        set block_name ""
    }
}
if {$block_name ne ""} {
    error "technology LEF: block $block_name has no END"
}
require_found "technology LEF" $lef_dropped $found
set lef_text [join $kept "\n"]
require_gone "technology LEF" $lef_text $lef_dropped_pattern
write_text [file join $out_dir asap7_tech_7m.lef] $lef_text

# Routing tracks
set tracks_in [file join $platform openRoad make_tracks.tcl]
puts "Reading $tracks_in"
set kept {}
set found {}
foreach line [split [read_text $tracks_in] "\n"] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $lef_dropped} {
        lappend found $layer
        continue
    }
    lappend kept $line
}
require_found "routing tracks" {M8 M9 Pad} $found
set tracks_text [join $kept "\n"]
require_gone "routing tracks" $tracks_text $lef_dropped_pattern
write_text [file join $out_dir make_tracks.tcl] $tracks_text

# Layer and via RC
# The kit gives M8 and M9 no layer RC, so only their vias are expected here.
set rc_in [file join $platform setRC.tcl]
puts "Reading $rc_in"
set kept {}
set found {}
foreach line [split [read_text $rc_in] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+.*-(?:layer|via)\s+(\S+)} $line -> layer] && $layer in $dropped} {
        lappend found $layer
        continue
    }
    lappend kept $line
}
require_found "RC settings" {V7 V8} $found
set rc_text [join $kept "\n"]
require_gone "RC settings" $rc_text $dropped_pattern
write_text [file join $out_dir setRC.tcl] $rc_text

# GDS layer map and connectivity
set lyt_in [file join $platform KLayout asap7.lyt]
puts "Reading $lyt_in"
set lyt_text [read_text $lyt_in]
set found {}
foreach layer $dropped {
    set entries [regexp -all -- "'$layer\(\\.\[A-Z\]+\)? : \[0-9\]+/\[0-9\]+';?" $lyt_text]
    if {$entries} {
        lappend found $layer
    }
    regsub -all -- "'$layer\(\\.\[A-Z\]+\)? : \[0-9\]+/\[0-9\]+';?" $lyt_text {} lyt_text
}
require_found "GDS layer map" $dropped $found
set kept {}
foreach line [split $lyt_text "\n"] {
    set names {}
    regexp {<connection>([^<]*)</connection>} $line -> names
    set joined 0
    foreach layer [split $names ,] {
        if {$layer in $dropped} {
            set joined 1
        }
    }
    if {$joined} {
        continue
    }
    if {[regexp {<symbols>([^=]*)=} $line -> layer] && $layer in $dropped} {
        continue
    }
    lappend kept $line
}
set lyt_text [join $kept "\n"]

# Point the copy at the kit's layer colours and the derived LEF
set lyp [file normalize [file join $platform KLayout asap7.lyp]]
regsub -- {<layer-properties_file>[^<]*</layer-properties_file>} $lyt_text "<layer-properties_file>$lyp</layer-properties_file>" lyt_text
set tech_lef [file normalize [file join $out_dir asap7_tech_7m.lef]]
regsub -- {<lef-files>[^<]*</lef-files>} $lyt_text "<lef-files>$tech_lef</lef-files>" lyt_text
require_gone "KLayout technology" $lyt_text $dropped_pattern
write_text [file join $out_dir asap7_7m.lyt] $lyt_text

puts "Seven-layer technology written to $out_dir"
