# ===========================================================================
# route_resume.tcl
# Detailed routing again from the last pass's snapshot
# ===========================================================================

# The router keeps the wires that it reads and marks those nets as routed,
# so the first passes only find the markers again. The schedule of costs
# starts from its beginning, which the remaining passes follow.
source $::env(SCRIPTS_DIR)/load.tcl

# the last pass of the latest run that wrote one
set snapshot ""
foreach folder [lsort -dictionary -decreasing [glob -nocomplain -type d $::env(RESULTS_DIR)/route_snapshots/run*]] {
  set files [lsort -dictionary [glob -nocomplain $folder/drt_iter*.odb]]
  if {[llength $files]} {
    set snapshot [file join route_snapshots [file tail $folder] [file tail [lindex $files end]]]
    break
  }
}
if {$snapshot eq ""} {
  error "route_resume.tcl: no snapshot in $::env(RESULTS_DIR)/route_snapshots"
}
puts "route_resume.tcl: resuming from $snapshot"
load_design $snapshot 5_1_grt.sdc
source $::env(PRE_DETAIL_ROUTE_TCL)
set_propagated_clock [all_clocks]

set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -drc_report_iter_step 5 -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments

if {![design_is_routed]} {
  error "route_resume.tcl: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
