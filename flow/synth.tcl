source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

hierarchy -check -top $::env(DESIGN_NAME)

# map with the first Vt only, so SLVT enters only through repair
set other_vt [lrange $::env(ASAP7_USE_VT) 1 end]
set map_libs {}
foreach lib $::env(LIB_FILES) {
  set skip 0
  foreach vt $other_vt {
    if { [string match "*_${vt}_*" [file tail $lib]] } {
      set skip 1
    }
  }
  if { !$skip } {
    lappend map_libs $lib
  }
}
set map_lib_args {}
foreach lib $map_libs {
  lappend map_lib_args -liberty $lib
}

set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args

# reset synchronizer instances, whose stages stay plain flops
set sync_file [open $::env(RESULTS_DIR)/reset_sync_instances.txt w]
foreach scope [tee -q -s result.string select -list t:\$scopeinfo] {
  set cell [lindex [split $scope /] end]
  set module [rtlil::get_attr -string $::env(DESIGN_NAME) $cell module]
  if { [string match "keyer_reset_sync*" $module] } {
    puts $sync_file [string map {" " .} [rtlil::get_attr -string $::env(DESIGN_NAME) $cell hdlname]]
  }
}
close $sync_file

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
opt -purge

# an ICG is about the area of one flop, so enables of fewer than four flops keep their mux
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# flops keep the names of their registers
splitnets
yosys rename -wire -suffix _reg t:*DFF*

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

dfflibmap {*}$map_lib_args {*}$lib_dont_use_args
opt

setundef -zero

abc -script $abc_script {*}$map_lib_args {*}$lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D [string trim [exec cat $::env(SDC_FILE_CLOCK_PERIOD)]]

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
