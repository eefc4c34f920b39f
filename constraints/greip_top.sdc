# sign-off names the mode, and the flow runs with scan_en and test_mode free
set timing_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift flow}} {
  error "greip_top.sdc: no mode $timing_mode"
}

# clock
create_clock -name clk -period [expr {$timing_mode eq "shift" ? 10000 : 1000}] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# test mode
if {$timing_mode eq "func"} {
  # functional mode holds the scan enable low
  set_case_analysis 0 [get_ports scan_en]
  # functional mode keeps the reset synchronizer and the memories in use
  set_case_analysis 0 [get_ports test_mode]
} elseif {$timing_mode eq "shift"} {
  # scan shift holds the scan enable high
  set_case_analysis 1 [get_ports scan_en]
  # test mode bypasses the reset synchronizer and keeps the memories idle
  set_case_analysis 1 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have a typical view only, so they carry twice the derate
set memories [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
# The register nearest the mean arrival at each corner, as the helper finds
# it; the hand-off names the register that sign-off found at the corner
# instead, since a register picked on other parasitics or by the placer's
# timer can arrive a few ps apart
if {[info exists ::env(GREIP_PORT_REFERENCE)]} {
  set outside [list -clock clk -reference_pin [get_pins $::env(GREIP_PORT_REFERENCE)]]
} else {
  set outside [at_mean_arrival clk]
}
set budget {pixels 400 sequencer 500 isp_in 450 isp_out 450 other 500}
if {$timing_mode eq "shift"} {
  set budget [dict map {group delay} $budget {expr 2000}]
}

# pixels
set pixels [get_ports pix*]
set_input_delay {*}$outside -max [dict get $budget pixels] $pixels
set_input_delay {*}$outside -min 0 $pixels

# sequencer
set sequencer [get_ports {seq_valid seq_first seq_last seq_data[*]}]
set_input_delay {*}$outside -max [dict get $budget sequencer] $sequencer
set_input_delay {*}$outside -min 0 $sequencer
set_output_delay {*}$outside -max [dict get $budget other] [get_ports seq_ready]
set_output_delay {*}$outside -min 0 [get_ports seq_ready]

# isp link
set_input_delay {*}$outside -max [dict get $budget isp_in] [get_ports isp_ready]
set_input_delay {*}$outside -min 0 [get_ports isp_ready]
set isp_out [get_ports {isp_valid isp_first isp_last isp_error isp_data[*]}]
set_output_delay {*}$outside -max [dict get $budget isp_out] $isp_out
set_output_delay {*}$outside -min 0 $isp_out

# test
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max [dict get $budget other] $test_in
set_input_delay {*}$outside -min 0 $test_in
set test_out [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max [dict get $budget other] $test_out
set_output_delay {*}$outside -min 0 $test_out

# reset
# rst_n is asserted asynchronously and only reaches the synchronizer and its
# test bypass, so it has no budget, and a delay of 0 without a reference pin
# only makes it a start point
set_input_delay -clock clk 0 [get_ports rst_n]
# assertion must reach every clear pin within one period, whatever the
# clock latency there
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# release is resolved by the synchronizer, so rst_n has no removal or hold check
set_false_path -hold -from [get_ports rst_n]

if {$timing_mode eq "func"} {
  # scan_en is 0 here, so every scan flip-flop takes D: the scan inputs reach
  # only SI pins and the scan outputs carry no function. The equivalence proof
  # with scan_en at 0 shows that no functional output depends on them, and the
  # shift mode times their setup at the shift period. Hold stays checked.
  set_false_path -setup -from [get_ports {scan_in[*]}]
  # same reason as above, for the chain ends
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

if {$timing_mode eq "flow"} {
  # the test inputs only change while the clock runs at the 10 ns shift period,
  # so the flow gives their paths ten cycles rather than closing them at 1 ns
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode scan_in[*]}]
  # hold stays on the launching edge
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode scan_in[*]}]
  # the chain ends likewise only matter at the shift period, so their hold can
  # be padded without a setup window at 1 ns
  set_multicycle_path -setup 10 -to [get_ports {scan_out[*]}]
  # hold stays on the launching edge
  set_multicycle_path -hold 9 -to [get_ports {scan_out[*]}]
}
