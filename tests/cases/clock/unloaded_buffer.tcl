# A bad top database for the clock report: a copy of a routed top with one
# more buffer on a leaf net of the clock tree, whose output drives nothing,
# as a leaf buffer is left when the gate that was its only load climbs off
# it. The clock report must fail it.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set leaf ""
foreach net [$block getNets] {
  if { [string match clknet_* [$net getName]] && ![$net isDoNotTouch] } {
    set leaf $net
    break
  }
}
if { $leaf eq "" } {
  error "unloaded_buffer.tcl: no net of the clock tree in $::env(CASE_INPUT)"
}
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffer [odb::dbInst_create $block $master case_unloaded_clock_buffer]
set output [odb::dbNet_create $block case_unloaded_clock_net]
[$buffer findITerm A] connect $leaf
[$buffer findITerm Y] connect $output
set driver [lindex [lmap iterm [$leaf getITerms] { if { ![$iterm isOutputSignal] } continue; set iterm }] 0]
$buffer setLocation {*}[[$driver getInst] getLocation]
$buffer setPlacementStatus PLACED
puts "unloaded_buffer.tcl: [$buffer getName] on [$leaf getName], driving [$output getName] without a load"
write_db $::env(CASE_OUTPUT)
