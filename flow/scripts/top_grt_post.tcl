# ---------------------------------------------------------------------------
# top_grt_post.tcl  Slew and capacitance repair on global-route parasitics
# ---------------------------------------------------------------------------

# Placement's repair saw straight wires and buffered them over partitions,
# where legalization moved the buffers away. Extracted, 1,302 pins of the
# routed top broke the slew limit (run top_eco). Timing repair stays after
# the tree (SKIP_INCREMENTAL_REPAIR), and only the design rules are
# repaired here, on the layers that global routing gave each net.
estimate_parasitics -global_routing
puts "top_grt_post: before repair"
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/5_1_grt_drv_before.rpt
report_worst_slack -max -digits 1
report_tns -digits 1

repair_design_helper
global_route -start_incremental
detailed_placement
# The incremental route assigns layers as the first pass did
set res_aware {}
if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
  set res_aware -resistance_aware
}
global_route -end_incremental {*}$res_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts "top_grt_post: after repair"
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/5_1_grt_drv_after.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
