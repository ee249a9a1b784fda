# six buffers in series in front of one flare bank's clock pin
set kit $::env(FLOW_HOME)/platforms/asap7
read_db $::env(FAULT_INPUT)
read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz

set banks [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] {get_full_name $cell}]]
if {![llength $banks]} {
  error "no fakeram7_64x256 in $::env(FAULT_INPUT)"
}
set bank [lindex $banks 0]

for {set stage 0} {$stage < 6} {incr stage} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $bank/clk] -buffer_name fault_delay_$stage -net_name fault_delay_net_$stage
}
puts "fault: six buffers in front of $bank/clk"
write_db $::env(FAULT_OUTPUT)
