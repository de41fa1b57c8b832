# Functional mode

# Clocks
create_clock -name core_clk -period 937.5 [get_ports core_clk]
create_clock -name mmu_clk -period 1250 [get_ports mmu_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks mmu_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories by 10%, since their Liberty has a typical corner only
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Fanout
# The kit's Liberty limits slew and capacitance but not fanout, so the block sets its own limit (Plan, Fanout).
set_max_fanout 32 [current_design]

# Scan enable
# The layout flow exports SCAN_ENABLE_FREE so that its hold repair also covers the shift paths, which the held
# enable would hide. Sign-off reads this file without it.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    # Hold scan_en low because the tester raises it in shift mode only
    set_case_analysis 0 [get_ports scan_en]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mmu_outside [at_mean_arrival mmu_clk]

# Each interface's budget, on its inputs and outputs alike
# The earliest arrival of an input and the hold of an output are the mean clock arrival itself.
proc set_port_budget {outside budget patterns} {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# Free scan enable in the layout flow
# The tester holds scan_en for whole shift cycles and sign-off holds it in both modes, so it is given no
# external delay. Its delays count from the mean arrival, because it reaches every flop of both trees.
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
    set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}

# Request in and writeback out
set_port_budget $core_outside 375 {req_* wb_*}

# L1 request out
set_port_budget $core_outside 420 {l1req_*}

# L1 return in
set_port_budget $core_outside 470 {l1ret_*}

# L2 map port
set_port_budget $core_outside 515 {l2req_* l2fill_*}

# MMU link
set_port_budget $mmu_outside 625 {mmu_tx_* mmu_rx_*}

# Scan chain ends
# Chains start and end on core_clk registers. Half a period keeps these test-only paths off the critical ones.
set_port_budget $core_outside 468.75 {scan_in[*] scan_out[*]}

# Resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$mmu_outside 0 [get_ports mmu_rst_n]

# Bound core_rst_n to one core period, because it is asynchronous at the pin and reaches only reset
# synchronizers in both domains
set_max_delay -ignore_clock_latency 937.5 -from [get_ports core_rst_n]

# Bound mmu_rst_n to one core period for the same reason
set_max_delay -ignore_clock_latency 937.5 -from [get_ports mmu_rst_n]

# Clock domain crossings
# Bound core to MMU paths to one core period. They end on synchronizers or on FIFO words that a synchronized
# Gray pointer qualifies, and the bound keeps pointer skew under a write period.
set_max_delay -ignore_clock_latency 937.5 -from [get_clocks core_clk] -to [get_clocks mmu_clk]

# Bound MMU to core paths to one core period for the same reason
set_max_delay -ignore_clock_latency 937.5 -from [get_clocks mmu_clk] -to [get_clocks core_clk]

# Hold on resets and crossings
# Shift mode checks hold on the reset pins and between the trees, because the tester clocks both trees
# together. The layout flow repairs with this file alone, so it keeps those checks to cover shift mode.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    # Drop hold from the resets, which are asynchronous at the pins and reach only reset synchronizers
    set_false_path -hold -from [get_ports {core_rst_n mmu_rst_n}]

    # Drop hold between the clocks, whose crossings end on synchronizers or on Gray-qualified FIFO words
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mmu_clk]
    set_false_path -hold -from [get_clocks mmu_clk] -to [get_clocks core_clk]
}
