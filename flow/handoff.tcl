# one corner per session: with several corners loaded the fast model takes the slow clock-to-output
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set kit $::env(FLOW_HOME)/platforms/asap7

if {$corner eq "slow"} {
  set flavour SS
} else {
  set flavour FF
}
foreach vt {L SL} {
  set tag [expr {$vt eq "L" ? "LVT" : "SLVT"}]
  foreach group {AO OA SIMPLE} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${tag}_${flavour}_nldm_211120.lib.gz
  }
  read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_${flavour}_nldm_220122.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${flavour}_nldm_220123.lib
}
read_liberty $kit/lib/NLDM/fakeram7_2048x39.lib
read_liberty $::env(FLARE_LIBERTY)

read_db $::env(HANDOFF_DATABASE)

# the chip's own driver sits ahead of every input, so the model is written without set_driving_cell
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

source $kit/setRC.tcl
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/keyer_$corner.spef

# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name keyer_$corner $out/keyer_$corner.lib

if {$corner eq "slow"} {
  write_verilog $out/keyer.v
  write_abstract_lef -bloat_occupied_layers $out/keyer.lef
}
