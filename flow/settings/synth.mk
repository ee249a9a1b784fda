export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(RTL_FILES)
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE = $(SDC)
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export CORNER = WC

# The stock adder map (FAx1, HAxp5) and the generic ABC pass give slow arithmetic
# at this size, so both are left out. ABC_AREA = 0 selects the flow's delay script
# for the one ABC mapping of flow/synth.tcl, which maps onto the LVT cells alone.
# Delay mapping is kept because the 1 GHz lane paths set the slack; the area script
# has not been run on this design.
# Booth encoding halves the partial products of the lane multipliers, which set
# the placed slack: failing slack summed over endpoints fell from 3.4 ns to 0.4 ns
# for 5% more cell area and half the SLVT.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -booth
export ABC_AREA = 0

export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4
