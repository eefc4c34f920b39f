proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS [file dirname $netlist]]
file mkdir [file dirname $netlist] $reports

set_thread_count [setting SYNTH_THREADS 1]

# libraries
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
if { [setting SYNTH_WIRE_RC] ne "" } {
  flow_source [setting SYNTH_WIRE_RC]
}

# registers stay as written and store the true value, so that the
# reference of the sign-off rtl check and the equivalence job pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -per_port -high [setting SYNTH_TIE_HIGH] -low [setting SYNTH_TIE_LOW]
set_port_buffer -none
set_clock_gating -off

# design
set boxes {}
foreach module [setting SYNTH_BLACKBOXES] {
  lappend boxes -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}[setting SYNTH_RTL]
link_design $top

# the instantiated clock gates stay, also those whose enable is constant
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICGx*"]
if { [llength $gates] } {
  set_dont_touch $gates
}

read_sdc -read_dir [setting SYNTH_SDC_DIR .] [setting SYNTH_SDC]

# the stages are the hints of the equivalence job
synthesize -effort [setting SYNTH_EFFORT medium] -stages [file rootname $netlist]_stages {*}[setting SYNTH_ARGS]

write_netlist $netlist
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_results > $reports/synth_results.txt
report_checks -path_count 5 > $reports/synth_paths.txt
