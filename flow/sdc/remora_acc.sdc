# times in ps, loads in fF
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "remora_acc.sdc: unknown mode $mode"
}

# clk
set core_period [expr {$mode eq "shift" ? 10000 : 1120}]
create_clock -name clk -period $core_period [get_ports clk]

# reg_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_max_transition 60 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set typical_only [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# test controls
# The flow leaves scan_en and test_mode free, so that shift paths get hold repair. Sign-off holds them by case
# analysis in its two modes.
if {$mode eq "func"} {
  # functional operation: chains do not shift and the reset synchronizers are in use
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # shift: every flip-flop takes SI and the reset synchronizers are bypassed
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Result bits 31:29 are always 0 and each slice drives them from tie cells, so its timing view has no arc to
# them. Case analysis says so, and the twelve ports stay out of the result budget.
set_case_analysis 0 [get_pins {u_slice*/res_result[29] u_slice*/res_result[30] u_slice*/res_result[31]}]

# Punt beat bits 63:55 are 0 in both beats (record bits 63:55 and 127:119) and come from tie cells in the slice.
set tied_beat_bits {}
for {set bit 55} {$bit < 64} {incr bit} {
  lappend tied_beat_bits "u_slice*/punt_data\[$bit\]"
}
set_case_analysis 0 [get_pins $tied_beat_bits]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# asynchronous inputs
# The zero delays only satisfy check_setup. What these ports may take on chip is set by the bounds below. They
# name the clock alone, without the registers' mean arrival as reference pin, because the bound ignores clock
# latency and an arrival at the reference pin would count the register tree's insertion delay (about 790 ps on
# acc_31, where it is padded to the slices') against the reset's wire to the port gates.
set resets [get_ports {rst_n reg_rst_n}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# rst_n and reg_rst_n are asynchronous to both clocks and enter only two-stage reset synchronizers (or, with
# test_mode high, the bypass behind them). One core period bounds their wire to every stage in either domain.
set_max_delay 1120 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# register port into the core
# request_out crosses from reg_clk into the first stage of a two-flop synchronizer on clk. One core period bounds
# its wire, so that the synchronizer has its two cycles to settle.
set request_out [get_cells u_reg_target/request_out*]
set request_sync [get_pins u_reg_target/u_request_sync/meta*/D]
set_max_delay 1120 -ignore_clock_latency -from $request_out -to $request_sync
set_false_path -hold -from $request_out -to $request_sync

# The direction, address and write data registers on reg_clk load the host's words, which stay steady while rp_req
# is high, on the edge that raises request_out, and the core's access registers take them only on the start that
# follows the synchronized request, two or more core cycles later. One core period bounds their skew against
# request_out.
set request_words [get_cells {u_reg_target/write_in* u_reg_target/address_in* u_reg_target/write_data_in*}]
set access_words [get_cells {u_reg_target/access_write* u_reg_target/access_address* u_reg_target/access_write_data*}]
set_max_delay 1120 -ignore_clock_latency -from $request_words -to $access_words
set_false_path -hold -from $request_words -to $access_words

# The acknowledge crosses from clk into a two-flop synchronizer on reg_clk. The read data is loaded on the core
# edge that raises it and then held, and rp_rdata takes it only after that synchronizer. One core period bounds
# both against each other. In shift mode the same bound covers the lockup latch at the clock change in the last
# top chain.
set_max_delay 1120 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# The last top chain ends on its reg_clk flip-flops, so scan_out[35] counts from reg_clk.
set chain_names {}
for {set bit 0} {$bit < 35} {incr bit} {
  lappend chain_names "scan_out\[$bit\]"
}
set core_chain_outputs [get_ports $chain_names]
set register_chain_output [get_ports {scan_out[35]}]

if {$mode eq "shift"} {
  # shift ports
  set core_inputs [get_ports {desc*_valid desc*_data[*] res*_ready punt_ready scan_en test_mode scan_in[*]}]
  set_input_delay {*}$core -max 5000 $core_inputs
  set_input_delay {*}$core -min 0 $core_inputs
  set core_outputs [concat [get_ports {desc*_ready res*_valid res*_desc[*] res*_result[*] punt_valid punt_data[*]}] \
    $core_chain_outputs]
  set_output_delay {*}$core -max 5000 $core_outputs
  set_output_delay {*}$core -min 0 $core_outputs
  set register_inputs [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
  set_input_delay {*}$register -max 5000 $register_inputs
  set_input_delay {*}$register -min 0 $register_inputs
  set register_outputs [concat [get_ports {rp_ack rp_rdata[*]}] $register_chain_output]
  set_output_delay {*}$register -max 5000 $register_outputs
  set_output_delay {*}$register -min 0 $register_outputs
} else {
  # descriptors
  set desc_inputs [get_ports {desc*_valid desc*_data[*]}]
  set_input_delay {*}$core -max 500 $desc_inputs
  set_input_delay {*}$core -min 0 $desc_inputs
  set_output_delay {*}$core -max 500 [get_ports desc*_ready]
  set_output_delay {*}$core -min 0 [get_ports desc*_ready]

  # results
  set res_outputs [get_ports {res*_valid res*_desc[*] res*_result[*]}]
  set_output_delay {*}$core -max 450 $res_outputs
  set_output_delay {*}$core -min 0 $res_outputs
  set_input_delay {*}$core -max 450 [get_ports res*_ready]
  set_input_delay {*}$core -min 0 [get_ports res*_ready]

  # punt
  set punt_outputs [get_ports {punt_valid punt_data[*]}]
  set_output_delay {*}$core -max 560 $punt_outputs
  set_output_delay {*}$core -min 0 $punt_outputs
  set_input_delay {*}$core -max 560 [get_ports punt_ready]
  set_input_delay {*}$core -min 0 [get_ports punt_ready]

  # register port
  set register_inputs [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
  set_input_delay {*}$register -max 5000 $register_inputs
  set_input_delay {*}$register -min 0 $register_inputs
  set register_outputs [get_ports {rp_ack rp_rdata[*]}]
  set_output_delay {*}$register -max 5000 $register_outputs
  set_output_delay {*}$register -min 0 $register_outputs
}

# scan ports
if {$mode eq "func"} {
  # scan_out is not defined in functional operation and scan_in reaches only SI pins, which scan_en holds off,
  # so neither end of a chain is timed in this mode. The zero delays only satisfy check_setup.
  set_input_delay {*}$core 0 [get_ports {scan_in[*]}]
  set_output_delay {*}$core 0 $core_chain_outputs
  set_output_delay {*}$register 0 $register_chain_output
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
} elseif {$mode eq "flow"} {
  # chain ends, timed like the descriptors so that their buffers stay near the pins
  set_input_delay {*}$core -max 500 [get_ports {scan_in[*]}]
  set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
  set_output_delay {*}$core -max 500 $core_chain_outputs
  set_output_delay {*}$core -min 0 $core_chain_outputs
  set_output_delay {*}$register -max 500 $register_chain_output
  set_output_delay {*}$register -min 0 $register_chain_output

  # scan_en and test_mode change only between test phases, so the flow gives them two core cycles. Their nets
  # reach every flip-flop of the top and the slices, and with one cycle the buffer chain of scan_en missed by 156 ps
  # at slice 1 after the tree.
  set test_inputs [get_ports {scan_en test_mode}]
  set_input_delay {*}$core -max 0 $test_inputs
  set_input_delay {*}$core -min 0 $test_inputs
  set_multicycle_path 2 -setup -from $test_inputs
  set_multicycle_path 1 -hold -from $test_inputs
}
