# times in ps, loads in fF
# SDC_MODE (or the sign-off mode) picks func or shift
set mode func
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "fde.sdc: unknown mode $mode"
}

set sample_ports [get_ports {smp_i[*] smp_q[*] smp_valid smp_sync}]
set soft_ports [get_ports {soft_data[*] soft_valid soft_first}]
set ring_inputs [get_ports {ring_in[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out[*] ring_out_frame}]

# clocks
if {$mode eq "func"} {
  create_clock -name clk -period 888 [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test control
if {$mode eq "func"} {
  # test_mode is static in functional operation, so the ring domain runs on ring_clk
  set_case_analysis 0 [get_ports test_mode]
  # scan_en is static in functional operation, so no scan path is live
  set_case_analysis 0 [get_ports scan_en]
} else {
  # the clock multiplexer gives the ring domain clk, so shift has one clock
  set_case_analysis 1 [get_ports test_mode]
  # ring_clk is stopped in shift; the multiplexer leaves it unread
  set_case_analysis 0 [get_ports ring_clk]
}

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
if {$mode eq "func"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports ring_clk]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $sample_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports soft_ready]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $ring_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n ring_rst_n scan_en scan_in[*]}]
set_load 3 $soft_ports
set_load 10 $ring_outputs
set_load 5 [get_ports {scan_out[*]}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the memories have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

if {$mode eq "func"} {
  set ring [at_mean_arrival ring_clk]

  # samples, from the abutting front end
  set_input_delay {*}$core -max 310 $sample_ports
  set_input_delay {*}$core -min 0 $sample_ports

  # soft values and ready, to and from the demodulator
  set_output_delay {*}$core -max 355 $soft_ports
  set_output_delay {*}$core -min 0 $soft_ports
  set_input_delay {*}$core -max 400 [get_ports soft_ready]
  set_input_delay {*}$core -min 0 [get_ports soft_ready]

  # resets and scan
  set_input_delay {*}$core -max 300 [get_ports {rst_n scan_in[*]}]
  set_input_delay {*}$core -min 0 [get_ports {rst_n scan_in[*]}]
  set_output_delay {*}$core -max 300 [get_ports {scan_out[*]}]
  set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

  # register ring
  set_input_delay {*}$ring -max 4500 [get_ports ring_rst_n]
  set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
  set_input_delay {*}$ring -max 4500 $ring_inputs
  set_input_delay {*}$ring -min 0 $ring_inputs
  set_output_delay {*}$ring -max 4500 $ring_outputs
  set_output_delay {*}$ring -min 0 $ring_outputs

  # the ring's request and command and the core's acknowledge and response
  # are held by the four-phase handshake and read behind two-flop
  # synchronizers, so each crossing is only bounded to one core period
  set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  # no hold check across the asynchronous boundary, as bounded above
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  # the acknowledge and the response, bounded as the request
  set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  # no hold check across the asynchronous boundary, as bounded above
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
} else {
  # every port on clk, 4 ns of the 10 ns shift period
  set shift_inputs [get_ports {smp_i[*] smp_q[*] smp_valid smp_sync soft_ready rst_n ring_rst_n ring_in[*] ring_in_frame scan_en scan_in[*]}]
  set shift_outputs [get_ports {soft_data[*] soft_valid soft_first ring_out[*] ring_out_frame scan_out[*]}]
  set_input_delay {*}$core -max 4000 $shift_inputs
  set_input_delay {*}$core -min 0 $shift_inputs
  set_output_delay {*}$core -max 4000 $shift_outputs
  set_output_delay {*}$core -min 0 $shift_outputs
}
