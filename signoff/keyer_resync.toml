# release 1.1: the resynchronization fix, carried into the kit-update ECO database by a functional ECO
# the [frozen] table is generated from the kit-update and the resynchronization ECO
# databases (flow/resync/frozen_except.py)
include = ["signoff/keyer.limits.toml", "signoff/keyer_resync_frozen.toml"]
name = "keyer-resync"
design = "eco/design.json"
# about 83,000 instances, as the kit-update ECO: every tool of the run gets four times its time-out
patience = 4

[files]
# the patched RTL of build/resync/src, synthesized on the updated kit
synth = "build/flow/resync/results/1_2_yosys_kit.v"
odb = "build/flow/resync/results/6_final.odb"
gds = "build/flow/resync/results/6_final.gds"

# the updated kit that flow/kit/update_kit.py writes at build time
[platform]
lef = [
  "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",
  "build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[corner]]
name = "SS"
lib = [
  "build/kit/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "build/kit/lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = [
  "build/kit/lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "build/kit/lib/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = [
  "build/kit/lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "build/kit/lib/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib",
  "build/kit/lib/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib",
  "build/kit/lib/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
]
rcx = "build/kit/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/keyer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/keyer_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "build/flow/views/fakeram7_64x256.lib"
model = ["tb/models/fakeram7_64x256.sv"]

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave tells a transfer by HTRANS[1] alone: NONSEQ and SEQ are served alike, IDLE and BUSY get OKAY with no wait state (Illampu-KEY interface, AHB-Lite behaviour)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["vid_rst_n"]
modes = ["func"]
stages = 3
reason = "asynchronous video reset, sampled by the three-stage reset synchronizer"

# register names are the synthesized netlist's, which takes some from the ports they drive
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.fab_set_request_q_reg", "u_ahb.write_flight_q_reg", "u_config_sync.fab_read_request_q_reg", "u_config_sync.fab_video_error_acknowledge_q_reg", "u_config_sync.fab_plate_error_acknowledge_q_reg"]
to = ["u_config_sync.u_set_request_sync.stage1_q_reg", "u_config_sync.u_write_request_sync.stage1_q_reg", "u_config_sync.u_read_request_sync.stage1_q_reg", "u_config_sync.u_video_error_acknowledge_sync.stage1_q_reg", "u_config_sync.u_plate_error_acknowledge_sync.stage1_q_reg"]
gated_by = ["u_reset_sync.core_q_reg"]
reason = "four-phase request and acknowledge levels from fab_clk (synthesis merges the write request into write_flight_q), each through a two-stage keyer_sync that the video core reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.u_set_acknowledge_sync.d_reg", "u_config_sync.u_write_acknowledge_sync.d_reg", "u_config_sync.u_read_acknowledge_sync.d_reg", "u_config_sync.u_video_error_request_sync.d_reg", "u_config_sync.u_plate_error_request_sync.d_reg", "u_config_sync.u_video_not_ready_sync.d_reg", "u_config_sync.u_video_bank_sync.d_reg"]
to = ["u_config_sync.u_set_acknowledge_sync.stage1_q_reg", "u_config_sync.u_write_acknowledge_sync.stage1_q_reg", "u_config_sync.u_read_acknowledge_sync.stage1_q_reg", "u_config_sync.u_video_error_request_sync.stage1_q_reg", "u_config_sync.u_plate_error_request_sync.stage1_q_reg", "u_config_sync.u_video_not_ready_sync.stage1_q_reg", "u_config_sync.u_video_bank_sync.stage1_q_reg"]
gated_by = ["fab_rst_n"]
reason = "four-phase levels, the video-not-ready status and the video's active bank from vid_clk, each through a two-stage keyer_sync that the fabric reset clears"

[[crossing]]
scheme = "qualified"
from = ["fab_set[*]_reg", "u_flare_banks.restore_bank_reg", "u_config_sync.vid_set_restore_reg", "fab_write_row[*]_reg", "fab_write_region[*]_reg", "fab_read_region[*]_reg", "fab_read_word[*]_reg"]
reason = "the held settings, coefficient row and read address stay on fab_clk from the request until the acknowledge, and the video side takes them only behind its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["fab_read_data[*]_reg"]
reason = "the coefficient word is held on vid_clk while the read acknowledge is high, and the fabric side takes it only behind its acknowledge synchronizer"

# the generated [frozen] table must be the one that the resynchronization ECO database gives
[[rebuilt]]
committed = "signoff/keyer_resync_frozen.toml"
built = "build/flow/resync/reports/keyer_resync_frozen.toml"

# the hand-off views that chip integration takes from the release 1.1 database (make handoff-resync)
[[rebuilt]]
committed = "views/resync/keyer.lef"
built = "build/handoff/resync/keyer.lef"

[[rebuilt]]
committed = "views/resync/keyer_*.lib"
built = "build/handoff/resync/keyer_*.lib"

[power]
workload = "test=workload"
# the chip's bumps over the block, as the integration notes give them: on M9 straps,
# 43.2 um apart in x, VDD rows 45 um apart and VSS rows between them
sources.VDD = [
  ["M9", 7.36, 22.5], ["M9", 50.56, 22.5], ["M9", 93.76, 22.5], ["M9", 136.96, 22.5], ["M9", 180.16, 22.5], ["M9", 223.36, 22.5],
  ["M9", 7.36, 67.5], ["M9", 50.56, 67.5], ["M9", 93.76, 67.5], ["M9", 136.96, 67.5], ["M9", 180.16, 67.5], ["M9", 223.36, 67.5],
  ["M9", 7.36, 112.5], ["M9", 50.56, 112.5], ["M9", 93.76, 112.5], ["M9", 136.96, 112.5], ["M9", 180.16, 112.5], ["M9", 223.36, 112.5],
  ["M9", 7.36, 157.5], ["M9", 50.56, 157.5], ["M9", 93.76, 157.5], ["M9", 136.96, 157.5], ["M9", 180.16, 157.5], ["M9", 223.36, 157.5],
]
sources.VSS = [
  ["M9", 25.76, 45.0], ["M9", 68.96, 45.0], ["M9", 112.16, 45.0], ["M9", 155.36, 45.0], ["M9", 198.56, 45.0], ["M9", 241.76, 45.0],
  ["M9", 25.76, 90.0], ["M9", 68.96, 90.0], ["M9", 112.16, 90.0], ["M9", 155.36, 90.0], ["M9", 198.56, 90.0], ["M9", 241.76, 90.0],
  ["M9", 25.76, 135.0], ["M9", 68.96, 135.0], ["M9", 112.16, 135.0], ["M9", 155.36, 135.0], ["M9", 198.56, 135.0], ["M9", 241.76, 135.0],
]
