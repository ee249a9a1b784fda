source $::env(FLOW_DIR)/cts_attach_macros.tcl

foreach name $::clock_root_buffers {
  [$block findInst $name] setPlacementStatus PLACED
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(KEYER_SDC_FILE)
estimate_parasitics -placement

# the flow also repairs the scan enable net and the shift paths, which the functional
# constraints hold still by case analysis; sign-off holds them in each mode
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design

repair_timing_helper

detailed_placement
check_placement -verbose
