{
 "top": "keyer",
 "files": [
  "build/resync/src/rtl/keyer_pkg.sv",
  "build/resync/src/rtl/keyer.sv",
  "build/resync/src/rtl/keyer_ahb.sv",
  "build/resync/src/rtl/keyer_clock_gate.sv",
  "build/resync/src/rtl/keyer_config_sync.sv",
  "build/resync/src/rtl/keyer_flare.sv",
  "build/resync/src/rtl/keyer_flare_banks.sv",
  "build/resync/src/rtl/keyer_input.sv",
  "build/resync/src/rtl/keyer_lane.sv",
  "build/resync/src/rtl/keyer_level.sv",
  "build/resync/src/rtl/keyer_matte.sv",
  "build/resync/src/rtl/keyer_plate_buffer.sv",
  "build/resync/src/rtl/keyer_recip.sv",
  "build/resync/src/rtl/keyer_recon.sv",
  "build/resync/src/rtl/keyer_reset_sync.sv",
  "build/resync/src/rtl/keyer_sram_flare.sv",
  "build/resync/src/rtl/keyer_sram_plate.sv",
  "build/resync/src/rtl/keyer_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "vid_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "fab_clk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "vid_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fab_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "keyer_tb",
  "files": [
   "build/resync/src/tb/keyer_tb_pkg.sv",
   "build/resync/src/tb/keyer_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/arith_vectors.mem"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=handover",
   "+test=stalls +seed=3",
   "+test=markers",
   "+test=swap",
   "+test=ahb",
   "+test=video_reset +seed=5",
   "+test=fabric_reset +seed=7",
   "+test=reset_min +seed=11",
   "+test=reset_handshake",
   "+test=settings",
   "+test=vectors"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/resync/src/model/keyer_model.py",
 "macros": [
  "fakeram7_2048x39",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/keyer_func.sdc",
   "constraints/keyer_shift.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
