# The last stage's DEF read into a database built from the kit's LEF alone, so that
# the final database carries no banned master even as an unused view
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/[file rootname $::env(RESYNC_INPUT)].def
source $::env(RESYNC_DIR)/common.tcl
resync_check_database

# The kit-update database keeps no global connection rules, so the global_connect of
# each resynchronization stage left the cells that it added, and the fillers that it
# placed again, with their supply pins on no net: sign-off's grid check found
# 1,189,256 filler pins and 830 pins of 415 new cells so in the first 1.1 database.
# The rules of the flow's power grid (flow/pdn.tcl) connect them here, and the stage
# stops if any supply pin is left open.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  error "resync: $open supply pins are on no net"
}
puts "resync: every supply pin is on its net"

set block [ord::get_db_block]
set stream [open $::env(RESULTS_DIR)/[file rootname $::env(RESYNC_INPUT)].counts]
set written [read $stream]
close $stream
set counts [list instances [llength [$block getInsts]] nets [llength [$block getNets]]]
if {$counts ne [string trim $written]} {
  error "resync: the DEF gives $counts, the database $written"
}
puts "resync: [llength [$block getInsts]] instances and [llength [$block getNets]] nets on the kit's views"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
