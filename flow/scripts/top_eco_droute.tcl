# ---------------------------------------------------------------------------
# top_eco_droute.tcl  Detailed route of the ECO's nets, in a session of its own
# ---------------------------------------------------------------------------

# Reads the database that top_eco_route.tcl wrote after its incremental
# global route, whose guides it holds, and routes the nets that lost their
# wires; every other wire stays. Nothing but the database is loaded, so
# that the route has the machine's memory to itself. With nothing to
# route, the database passes through unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_edit.odb 5_route.sdc

set mark [open $::env(RESULTS_DIR)/5_5_eco_edit.txt]
set text [string trim [read $mark]]
close $mark
if {![regexp {^route ([01])$} $text -> route]} {
  error "ECO route: unreadable mark '$text'"
}
if {!$route} {
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco_route.odb
  puts "ECO route done, nothing to route"
  exit
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt \
  -droute_end_iter $::env(TOP_ECO_ROUTE_END_ITERATION) -verbose 1
if {[file exists $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt]
  set left [regexp -all -line {^violation type:} [read $report]]
  close $report
  puts "ECO route: $left markers after the route"
} else {
  puts "ECO route: the route wrote no marker report"
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_route.odb
puts "ECO route done"
