# times in ps, loads in fF
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "remora_slice.sdc: unknown mode $mode"
}

# clk
set period [expr {$mode eq "shift" ? 10000 : 1120}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_max_transition 60 -clock_path [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# test controls
# The flow leaves scan_en and test_mode free, so that shift paths into SI pins get hold repair. Sign-off holds them
# by case analysis in its two modes.
if {$mode eq "func"} {
  # functional operation: chains do not shift and the reset synchronizers are in use
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # shift: every flip-flop takes SI and every clock gate is open
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
  # shift ports
  set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 5000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  # Slice budgets, from the top's port budgets at 1120 ps. Descriptor, table and reset inputs go straight into
  # the slice's input registers, so the top keeps 70% (784 ps): its own 500 ps descriptor budget plus up to 0.9H
  # of channel wire and port buffers. The slice keeps 336 ps, less 35 ps of uncertainty, for its port buffer,
  # the wire to the register and setup. Outputs leave straight from flip-flops and are split the same way.

  # descriptor, table and reset inputs
  set data_inputs [get_ports {desc_valid desc_data[*] tbl_valid tbl_data[*] rst_n}]
  set_input_delay {*}$outside -max 784 $data_inputs
  set_input_delay {*}$outside -min 0 $data_inputs

  # res_ready and punt_ready act in the cycle in which they arrive, so the top gets its 450 ps result budget
  # plus 250 ps, and the slice keeps 385 ps for the load enables and read pointers behind them. The 250 ps are
  # the top's port gate and the run along the north strip (176 ps from the res1_ready port to slice 1's pin at SS
  # in acc_31, 154.5 ps in the clean-checkout run of 8dc8f8e) and the derates of the clock paths that the top's
  # reference register and the slice's registers do not share: 5% early and late on some 700 ps each at SS, of
  # which the slice's own sign-off counts only the 300 ps inside it. With 650 ps here the slice of that run missed
  # its res_ready path by 2.4 ps, and the top and flat timing by 23.7 and 24.2 ps.
  set ready_inputs [get_ports {res_ready punt_ready}]
  set_input_delay {*}$outside -max 700 $ready_inputs
  set_input_delay {*}$outside -min 0 $ready_inputs

  # result, punt, readback and descriptor ready outputs
  set data_outputs [get_ports {desc_ready res_valid res_desc[*] res_result[*] punt_valid punt_data[*] punt_last
    punt_drop rbk_valid rbk_data[*]}]
  set_output_delay {*}$outside -max 784 $data_outputs
  set_output_delay {*}$outside -min 0 $data_outputs

  # scan chain ends, timed like data ports so that they stay near their pins
  set_input_delay {*}$outside -max 784 [get_ports {scan_in[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
  set_output_delay {*}$outside -max 784 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

  # scan_en and test_mode switch only between test phases of the 10 ns shift clock, so they get the whole cycle
  set test_inputs [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -max 0 $test_inputs
  set_input_delay {*}$outside -min 0 $test_inputs
}
