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

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
if {$mode eq "shift"} {
  # shift mode: the chains shift, the wrappers bypass their macros and the reset synchronizers are bypassed
  set_case_analysis 1 [get_ports test_mode]
  # shift mode: every flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # shift mode: the tester holds both resets inactive while it shifts, and test_mode passes
  # them straight to the gates on the ready and valid pins
  set_case_analysis 1 [get_ports {rst_n apb_rst_n}]
} else {
  # functional and BIST modes: macros, reset synchronizers and functional flop inputs are in use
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

# drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
# The flow's sessions with several corners open rank the registers at SS alone, as sign-off's
# session of that corner does (flow_budget_reference, defined by the flow).
if {[llength [info commands flow_budget_reference]]} {
  set core_outside [flow_budget_reference clk]
  set apb_outside [flow_budget_reference apb_clk]
} else {
  set core_outside [at_mean_arrival clk]
  set apb_outside [at_mean_arrival apb_clk]
}

# north edge: packet buffer
if {$mode eq "shift"} {
  set north 4000
} else {
  set north 470
}
set north_inputs [get_ports {arr_valid arr_data*}]
set north_outputs [get_ports {arr_ready vrd_*}]
set_input_delay {*}$core_outside -max $north $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max $north $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# south edge: egress pipelines
if {$mode eq "shift"} {
  set south 4000
} else {
  set south 530
}
set south_inputs [get_ports {dep*_ready hl*_valid hl*_flow* hl*_length*}]
set south_outputs [get_ports {dep*_valid dep*_flow* dep*_length* hl*_ready}]
set_input_delay {*}$core_outside -max $south $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max $south $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# west edge: APB slave
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# west edge: scan
# The tester's 4 ns applies in shift. In the other modes the chip holds the scan ports still,
# but the last flop of every chain still drives its scan_out, so they stay timed. The chip's
# test logic is taken to sit at the west edge with 150 ps, which leaves the far queue copies
# the partition's 850 ps for the wire along the block.
if {$mode eq "shift"} {
  set test_budget 4000
} else {
  set test_budget 150
}
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs
# The top's chain ends on its APB-domain flops, which shift on apb_clk, so its output is
# timed against that clock.
set_output_delay {*}$apb_outside -max $test_budget [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# resets
# Both resets are asserted asynchronously and released through a reset synchronizer (or,
# under test_mode, taken straight by the flops), so their pins are bounded rather than
# timed against a clock. One core period is allowed.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
# no hold check on an asynchronous pin
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# APB and core crossings
# The request and acknowledge each pass two flops of tm_sync2, and address, data and read
# data are held stable while their request or acknowledge is high. Each crossing is bounded
# by one core period, so the held word settles before its synchronized qualifier arrives.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# no hold check between the two asynchronous clocks, where the protocol holds the data
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
