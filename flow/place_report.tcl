source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/place_timing.txt w]

# worst and total negative slack of each capturing clock at the slow corner
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set clock [get_property $path_end endpoint_clock]
  set clock_name none
  if { $clock ne "" && $clock ne "NULL" } {
    set clock_name [get_name $clock]
  }
  set slack [get_property $path_end slack]
  dict lappend endpoints $clock_name $slack
}
foreach clock_name [lsort [dict keys $endpoints]] {
  set worst 1e9
  set total 0.0
  set failing 0
  foreach slack [dict get $endpoints $clock_name] {
    set worst [expr {min($worst, $slack)}]
    if { $slack < 0 } {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set line [format "%-8s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d of %d" $clock_name $worst $total $failing [llength [dict get $endpoints $clock_name]]]
  puts $line
  puts $report $line
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded >> $::env(REPORTS_DIR)/place_timing.txt
report_design_area >> $::env(REPORTS_DIR)/place_timing.txt
report_design_area
