# Synthesis of the load unit

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Read slow-corner cells with LVT first, since the first library sets the units and the base flavour
foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}

# Read the memories last, because their Liberty is in ns and pF
set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# Bar what the layout bars, scan flip-flops, and the flip-flops that have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFASRHQN*}

# Seven-layer wires
read_lef $::env(SEVEN_LAYER_LEF)
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $::env(SEVEN_LAYER_RC)

# Keep registers by name and polarity for the equivalence and RTL checks, and every memory
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Read the design
read_rtl -top srlu -parameter LOOKUP_SLOTS=$::env(LOOKUP_SLOTS) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep every instantiated clock gate, also one whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICGx1_ASAP7_75t_*"]
puts "Clock gates kept: [llength $gates]"
set_dont_touch $gates

# Build
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# Write the netlist and its constraints
write_netlist $out_dir/srlu.v
file copy -force $::env(SYNTH_SDC) $out_dir/srlu.sdc
puts "Netlist written to $out_dir/srlu.v"
