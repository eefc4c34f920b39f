# sign-off names the mode, and the flow runs with scan_en and test_mode free
set timing_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift flow}} {
  error "greip_slice.sdc: no mode $timing_mode"
}

# clock
create_clock -name clk -period [expr {$timing_mode eq "shift" ? 10000 : 1000}] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# test mode
if {$timing_mode eq "func"} {
  # functional mode holds the scan enable low
  set_case_analysis 0 [get_ports scan_en]
  # functional mode lets the memories run
  set_case_analysis 0 [get_ports test_mode]
} elseif {$timing_mode eq "shift"} {
  # scan shift holds the scan enable high
  set_case_analysis 1 [get_ports scan_en]
  # test mode keeps the memories idle
  set_case_analysis 1 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have a typical view only, so they carry twice the derate
set memories [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# drive and load
if {![info exists slice_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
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
set budget {pixels 350 halo 350 south 500 reset 300 test 660}
if {$timing_mode eq "shift"} {
  set budget [dict map {group delay} $budget {expr 2500}]
}

# the far end of every port is clocked from another branch of the tree, up to
# 115 ps later with variation at the slow corner, so the slice holds its ports
# against that. The offset follows the clock insertion, which is about 0.7 of
# the slow corner's at the typical corner and 0.55 at the fast one, where the
# flow repairs hold.
set early -90
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set early [dict get {slow -115 typical -100 fast -90} $::env(SIGNOFF_ROLE)]
}

# pixels
set pixels [get_ports {pix_valid pix_first pix_frame pix_data[*]}]
set_input_delay {*}$outside -max [dict get $budget pixels] $pixels
set_input_delay {*}$outside -min $early $pixels

# halo links
set halo_in [get_ports {halo_w_in_* halo_e_in_*}]
set_input_delay {*}$outside -max [dict get $budget halo] $halo_in
set_input_delay {*}$outside -min $early $halo_in
set halo_out [get_ports {halo_w_out_* halo_e_out_*}]
set_output_delay {*}$outside -max [dict get $budget halo] $halo_out
set_output_delay {*}$outside -min $early $halo_out

# weights
set weights [get_ports {wgt_valid wgt_first wgt_data[*]}]
set_input_delay {*}$outside -max [dict get $budget south] $weights
set_input_delay {*}$outside -min $early $weights

# configuration
set configuration [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$outside -max [dict get $budget south] $configuration
set_input_delay {*}$outside -min $early $configuration

# features
set feature_read [get_ports {feat_rd_en feat_rd_sel feat_rd_addr[*]}]
set_input_delay {*}$outside -max [dict get $budget south] $feature_read
set_input_delay {*}$outside -min $early $feature_read
set feature_data [get_ports {feat_rd_data[*]}]
set_output_delay {*}$outside -max [dict get $budget south] $feature_data
set_output_delay {*}$outside -min $early $feature_data

# control
set_input_delay {*}$outside -max [dict get $budget reset] [get_ports rst_n]
set_input_delay {*}$outside -min $early [get_ports rst_n]
set control [get_ports {ctl_row_ready ctl_error}]
set_output_delay {*}$outside -max [dict get $budget south] $control
set_output_delay {*}$outside -min $early $control

# test
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max [dict get $budget test] $test_in
set_input_delay {*}$outside -min $early $test_in
set test_out [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max [dict get $budget test] $test_out
set_output_delay {*}$outside -min $early $test_out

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
