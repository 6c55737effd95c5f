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
  # shift mode: the chains shift and every wrapper drives its read data from the bypass register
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

# flow partition interface, through the top's steering registers
# The outputs stay stable for 70 ps after the partition's mean clock arrival, because the
# far copies' loads in the top are clocked up to 67 ps after it (flat timing on run 16).
if {$mode eq "shift"} {
  set budget 4000
} else {
  set budget 470
}
set steered_inputs [get_ports {enq_valid enq_flow* enq_tag* lku_credit lkr_valid lkr_length*}]
set steered_outputs [get_ports {bist_fail* clearing idle enq_credit lku_valid lku_flow*}]
set_input_delay {*}$outside -max $budget $steered_inputs
set_input_delay {*}$outside -min 0 $steered_inputs
set_output_delay {*}$outside -max $budget $steered_outputs
set_output_delay {*}$outside -min -70 $steered_outputs

# The head-length return's flow reaches the far copies up to 524 ps after their mean clock
# arrival (flat timing on run 16), and inside the partition it only selects the in-flight
# entry, so it leaves 560 ps outside.
if {$mode eq "shift"} {
  set return_budget 4000
} else {
  set return_budget 560
}
set return_inputs [get_ports lkr_flow*]
set_input_delay {*}$outside -max $return_budget $return_inputs
set_input_delay {*}$outside -min 0 $return_inputs

# BIST commands, flush, hold and reset come from the west channel and each meets a register
# at the pin, so they leave 700 ps outside for the far copies (629 ps on run 16).
if {$mode eq "shift"} {
  set control_budget 4000
} else {
  set control_budget 700
}
set control_inputs [get_ports {rst_n hold flush bist_cmd*}]
set_input_delay {*}$outside -max $control_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# departure port, wired straight to the block's south pins. The top spends up to 710 ps of the
# period outside the partition on these pins: the block's south budget of 530 ps, its port
# buffer, the reset gate on dep_valid and the clock paths that the partition does not share
# with the top (flat timing on the placed levels, doc/checks.rst). The partition keeps 720 ps
# free for the outside, and in shift 5 ns, the tester's 4 ns and the wire to the far copies.
# dep_ready can arrive 35 ps before the mean clock arrival.
if {$mode eq "shift"} {
  set south 5000
} else {
  set south 720
}
set departure_inputs [get_ports dep_ready]
set departure_outputs [get_ports {dep_valid dep_flow* dep_length*}]
set_input_delay {*}$outside -max $south $departure_inputs
set_input_delay {*}$outside -min -35 $departure_inputs
set_output_delay {*}$outside -max $south $departure_outputs
set_output_delay {*}$outside -min 0 $departure_outputs

# scan ports
# Outside shift the scan ports are held still, but the last flop of each chain drives its
# scan_out in every mode, so they stay timed. The far copies lie up to 600 um from the west
# edge, so the chain pins leave 850 ps outside, and the top gives its own scan pins 150 ps. In
# shift they leave the tester's 4 ns and the wire, 5 ns in all. The chain outputs meet the pin
# one buffer after their last flop, so they leave 910 ps, since u_queue3/scan_out took 866.6 ps
# outside in flat timing on run 20.
# scan_en and test_mode keep 700 ps (4 ns in shift). The flow times them in func with their
# case analysis removed, where scan_en reaches every flop through its buffer tree, and at
# 850 ps that tree missed by up to 92 ps on 3,769 endpoints in run 17.
if {$mode eq "shift"} {
  set chain_budget 5000
  set chain_output_budget 5000
  set control_budget 4000
} else {
  set chain_budget 850
  set chain_output_budget 910
  set control_budget 700
}
set chain_inputs [get_ports scan_in*]
set chain_outputs [get_ports scan_out*]
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max $chain_budget $chain_inputs
set_input_delay {*}$outside -min -35 $chain_inputs
set_output_delay {*}$outside -max $chain_output_budget $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs
set_input_delay {*}$outside -max $control_budget $test_controls
set_input_delay {*}$outside -min 0 $test_controls
