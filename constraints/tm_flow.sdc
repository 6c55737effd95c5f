set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1176
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# test controls
if {$mode eq "shift"} {
  # shift mode: the chains shift and every macro's read word comes from its test bypass
  set_case_analysis 1 [get_ports test_mode]
  # shift mode: every flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
} else {
  # functional and BIST modes: the macros drive the read data registers
  set_case_analysis 0 [get_ports test_mode]
  # functional and BIST modes: every flop takes its functional input
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the fakeregfile macros have a typical view only, so they take twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# electrical limits
set_max_transition 250 [current_design]
set_max_capacitance 60 [current_design]
set_max_fanout 32 [current_design]

# drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
# The flow's sessions with several corners open rank the registers at SS alone, as sign-off's
# session of that corner does (flow_budget_reference, defined by the flow).
if {[llength [info commands flow_budget_reference]]} {
  set outside [flow_budget_reference clk]
} else {
  set outside [at_mean_arrival clk]
}

# partition ports, from and to the top's pin and steering registers
if {$mode eq "shift"} {
  set budget 4000
} else {
  set budget 470
}
set steered_inputs [get_ports {rst_n hold flush bist_cmd* enq_credit* lku_valid* lku_flow* ret_valid* ret_flow* ret_length* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set steered_outputs [get_ports {bist_fail* clearing idle arr_accept vrd_* enq_valid* enq_flow* enq_tag* lku_credit* lkr_* ret_credit* cfg_done cfg_error cfg_rdata*}]
set_input_delay {*}$outside -max $budget $steered_inputs
set_input_delay {*}$outside -min 0 $steered_inputs
set_output_delay {*}$outside -max $budget $steered_outputs
set_output_delay {*}$outside -min 0 $steered_outputs

# The arrival register stands in the north channel right above these pins, and its path
# took 199 ps outside the partition on run 16's routed top, so they leave 300 ps outside.
if {$mode eq "shift"} {
  set arrival_budget 4000
} else {
  set arrival_budget 300
}
set arrival_inputs [get_ports {arr_valid arr_data*}]
set_input_delay {*}$outside -max $arrival_budget $arrival_inputs
set_input_delay {*}$outside -min 0 $arrival_inputs

# scan ports
if {$mode eq "shift"} {
  set test_budget 4000
} else {
  set test_budget $budget
}
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
