# Scan shift mode

# Clocks
# The tester drives both clock ports from one 100 MHz source, so the two clocks are timed together here.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mmu_clk -period 10000 [get_ports mmu_clk]
set_clock_uncertainty -setup 35 [all_clocks]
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

# Hold scan_en high, which selects the scan input of every flip-flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# Tester timing counts from the mean clock arrival, so input hold is not lost to the tree's insertion delay
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mmu_outside [at_mean_arrival mmu_clk]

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

# Scan chain ends
# Chains start and end on core_clk registers. A quarter period each way leaves half of it for the first and
# last hop of a chain.
set_port_budget $core_outside 2500 {scan_in[*] scan_out[*]}

# Functional ports
# The tester holds them during shift. They keep a quarter period like the scan ports.
set_port_budget $core_outside 2500 {req_* wb_* l1req_* l1ret_* l2req_* l2fill_* core_rst_n}
set_port_budget $mmu_outside 2500 {mmu_tx_* mmu_rx_* mmu_rst_n}
