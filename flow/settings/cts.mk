export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# Trees from the root buffers that PRE_CTS_TCL puts at the clock pins, timed with
# the wire RC of M5. The clock gates drive their registers directly, so no net
# behind them is listed. The builder counts gates as macros and would cluster
# them four at a time across the die. Without -no_obstruction_aware it moves the
# branch buffers that fall over the plate macros into the channels, up to 90 um
# from their sinks, and legalization places them better.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -root_buf BUFx12f_ASAP7_75t_L \
                  -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
                  -macro_clustering_size 20 -macro_clustering_max_diameter 40 \
                  -no_obstruction_aware -no_insertion_delay \
                  -clk_nets "vid_clk_root fab_clk_root"

# timing is repaired in POST_CTS_TCL, once the port budgets have been read again against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export KEYER_SDC_FILE = $(SDC)
