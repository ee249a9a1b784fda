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
