# Timing ECO on the routed, filled database: repair the setup and hold misses that
# the extracted layout still shows, then route only what changed.
#
# Reads 6_final.odb, 6_final.sdc and 6_final.spef from RESULTS_DIR and writes 6_1_fill.odb and
# 6_1_fill.sdc to ECO_RESULTS_DIR, where the flow's final report and GDS steps take
# them up. Unchanged cells stay where they are and keep their wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set out $::env(ECO_RESULTS_DIR)
file mkdir $out

# Parasitics of the routed layout come from the final report's SPEF. Extraction in
# this session would rewrite every wire in the database that is written below: it
# drops the router's patches and joins segments into paths whose ends the DEF, and
# so the GDS, draw shorter than the database does.
proc read_final_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}

proc report_slacks {label} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "eco $label: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

set ::clock_tree_built 1
read_sdc $::env(KEYER_SDC_FILE)
set_propagated_clock [all_clocks]
# the flow also repairs the shift paths, which the functional constraints hold still;
# sign-off holds them in each mode
unset_case_analysis [get_ports {scan_en test_mode}]
read_final_parasitics
report_slacks before

# what each instance and net looks like before the repair
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  lsort [lmap pin [$net getITerms] {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}

remove_fillers
# the global router follows every edit from here on, nets that the repairs create too
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# slew and capacitance first: the extracted wires of a few weak drivers are longer
# than the estimates that the flow's repairs saw (a NOR2xp33 on 45 um of M2 and M3
# gave 329 ps at a buffer whose limit is 320)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# only new and resized cells move in legalization
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] in {CORE_SPACER}} continue
  if {![dict exists $before_insts $name] || [lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 1] ne [$inst getLocation]} {
    dict set changed $name 1
  }
}
check_placement -verbose
puts "eco: [dict size $changed] new, resized or moved instances"

# wires come off every net whose pins changed or moved; the rest keep theirs
set dirty_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set dirty [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  if {!$dirty} {
    foreach pin [$net getITerms] {
      if {[dict exists $changed [[$pin getInst] getName]]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    lappend dirty_nets $net
  }
}
puts "eco: [llength $dirty_nets] nets to route again"
if {[llength $dirty_nets]} {
  foreach net $dirty_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed 1 -verbose 1
}
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the flow's final report extracts the written database again and times it

write_db $out/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $out/6_1_fill.sdc
