# six buffers in series in front of one flare bank's clock pin, on a routed final database.
# The leaf net that fed the bank loses its wires, and it and the six new nets are estimated
# from the placement; every other net keeps the parasitics of the database's own SPEF.
set kit $::env(FLOW_HOME)/platforms/asap7
set liberty_dir [expr {[info exists ::env(CLOCK_TREE_LIBERTY_DIR)] ? $::env(CLOCK_TREE_LIBERTY_DIR) : "$kit/lib/NLDM"}]
set set_rc [expr {[info exists ::env(CLOCK_TREE_SET_RC)] ? $::env(CLOCK_TREE_SET_RC) : "$kit/setRC.tcl"}]

read_db $::env(FAULT_INPUT)
foreach view [glob $liberty_dir/asap7sc7p5t_*_SS_*.lib*] {
  if {[string match *_RVT_* $view]} continue
  read_liberty $view
}
read_liberty $kit/lib/NLDM/fakeram7_2048x39.lib
read_liberty [expr {[info exists ::env(FLARE_LIBERTY)] ? $::env(FLARE_LIBERTY) : "build/flow/views/fakeram7_64x256.lib"}]

set banks [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] {get_full_name $cell}]]
if {![llength $banks]} {
  error "no fakeram7_64x256 in $::env(FAULT_INPUT)"
}
set bank [lindex $banks 0]
set leaf [get_nets -of_objects [get_pins $bank/clk]]
set leaf_name [get_full_name $leaf]

for {set stage 0} {$stage < 6} {incr stage} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $bank/clk] -buffer_name fault_delay_$stage -net_name fault_delay_net_$stage
}

# the leaf's routing still ends on the bank's pin, so it goes
set block [ord::get_db_block]
set wire [[$block findNet $leaf_name] getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}

set estimated [list $leaf_name]
foreach net [$block getNets] {
  if {[string match fault_delay_net_* [$net getName]]} {
    lappend estimated [$net getName]
  }
}
if {[llength $estimated] != 7} {
  error "expected the leaf and six new nets, found [join $estimated {, }]"
}

source $set_rc
estimate_parasitics -placement -spef_file $::env(FAULT_ESTIMATE)
write_db $::env(FAULT_OUTPUT)
puts "fault: estimated nets [join $estimated { }]"
puts "fault: six buffers in front of $bank/clk"
