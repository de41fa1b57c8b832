# Hand-off views

proc fail {message} {
    puts "handoff: FAIL $message"
    exit 1
}

# Check the inputs
foreach name {VIEW_DB VIEW_SDC VIEW_RC VIEW_LIBS VIEW_SPEF VIEW_CORNER VIEW_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(VIEW_DB) $::env(VIEW_SDC) $::env(VIEW_RC) $::env(VIEW_LIBS) $::env(VIEW_SPEF)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
file mkdir $out

# Read the routed design
puts "handoff: reading [file tail $::env(VIEW_DB)] at the $corner corner"
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1

# Drop the driving cells from the constraints
# The timing model would count the assumed driver of each input into every
# arc from that input, which the shader core's own timing counts again.
set source [open $::env(VIEW_SDC)]
set copy [open $out/srlu_model_$corner.sdc w]
set dropped 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    puts $copy $line
}
close $source
close $copy
if {$dropped == 0} {
    fail "no set_driving_cell line found in $::env(VIEW_SDC)"
}
read_sdc $out/srlu_model_$corner.sdc
source $::env(VIEW_RC)
read_spef $::env(VIEW_SPEF)

# Write the timing model
set library $out/srlu_$corner.lib
write_timing_model -library_name srlu_$corner $library
if {![file exists $library] || [file size $library] == 0} {
    fail "no timing model was written"
}
puts "handoff: wrote $library"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
    set abstract $out/srlu.lef
    write_abstract_lef -bloat_occupied_layers $abstract
    if {![file exists $abstract] || [file size $abstract] == 0} {
        fail "no abstract was written"
    }
    puts "handoff: wrote $abstract"
}
puts "handoff: done"
