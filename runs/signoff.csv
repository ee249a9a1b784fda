name,figure,value
keyer,bench_cycles,16405
keyer,bench_gpixel_per_s,2
keyer,bench_latency_cycles,22
keyer,cell_area_um2,9058.39
keyer,core_area_um2,45128.3
keyer,die_area_um2,47014.4
keyer,die_aspect,1.44096
keyer,excepted_endpoints,2990
keyer,exceptions,14
keyer,hold_slack_ns,0.008883
keyer,max_delays_ns,1
keyer,period_ns,1
keyer,power_mw,71.6797
keyer,setup_slack_ns,0.017207
keyer,synth_cells,68892
keyer,timed_endpoints,31192
keyer,wire_length_um,363276
keyer-resync,bench_cycles,16405
keyer-resync,bench_gpixel_per_s,2
keyer-resync,bench_latency_cycles,22
keyer-resync,cell_area_um2,9262.7
keyer-resync,core_area_um2,45128.3
keyer-resync,die_area_um2,47014.4
keyer-resync,die_aspect,1.44096
keyer-resync,excepted_endpoints,2998
keyer-resync,exceptions,14
keyer-resync,hold_slack_ns,0.015304
keyer-resync,max_delays_ns,1
keyer-resync,period_ns,1
keyer-resync,power_mw,72.711
keyer-resync,setup_slack_ns,0.010579
keyer-resync,synth_cells,70844
keyer-resync,timed_endpoints,31220
keyer-resync,wire_length_um,369851
keyer-update,bench_cycles,16405
keyer-update,bench_gpixel_per_s,2
keyer-update,bench_latency_cycles,22
keyer-update,cell_area_um2,9260.43
keyer-update,core_area_um2,45128.3
keyer-update,die_area_um2,47014.4
keyer-update,die_aspect,1.44096
keyer-update,excepted_endpoints,2990
keyer-update,exceptions,14
keyer-update,hold_slack_ns,0.015475
keyer-update,max_delays_ns,1
keyer-update,period_ns,1
keyer-update,power_mw,72.6928
keyer-update,setup_slack_ns,0.010208
keyer-update,synth_cells,71421
keyer-update,timed_endpoints,31192
keyer-update,wire_length_um,366567
