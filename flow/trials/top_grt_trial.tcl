# ---------------------------------------------------------------------------
# top_grt_trial.tcl  Trial global route of the top on a tree database
# ---------------------------------------------------------------------------

# Not the flow: it judges a grid, the row-gap blockage and resistance-aware
# layer assignment on one tree database (TRIAL_ODB, TRIAL_SDC, TRIAL_LIB:
# the partition's slow view). TRIAL_REMOVE_GAPS = 1 deletes the M2-to-M5
# obstructions under 3 um tall; TRIAL_PDN (if set) replaces the grid;
# TRIAL_GRT_ARGS go to global_route. No repair follows. It reports slack
# and the guide length by layer of the held (dont_touch) nets, and writes
# TRIAL_OUT. Used for trial runs top_grt_a to top_grt_e
# (runs/top_grid_trials.rst).
set libs /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT RVT} {
  foreach lib [lsearch -all -inline -not [glob $libs/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*] *250407*] {
    if {[string match *FAKE* $lib]} continue
    read_liberty $lib
  }
}
read_liberty $libs/fakeram7_256x256.lib
read_liberty $libs/fakeregfile_64x64.lib
read_liberty $::env(TRIAL_LIB)
read_db $::env(TRIAL_ODB)
read_sdc $::env(TRIAL_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set removed 0
foreach obs [$block getObstructions] {
  set box [$obs getBBox]
  set l [[$box getTechLayer] getName]
  if {$::env(TRIAL_REMOVE_GAPS) && $l in {M2 M3 M4 M5} && ([$box yMax] - [$box yMin]) < 3 * $dbu} {
    odb::dbObstruction_destroy $obs
    incr removed
  }
}
puts "TRIAL removed $removed gap obstructions"
if {$::env(TRIAL_PDN) ne ""} {
  pdngen -ripup
  pdngen -reset
  set ::env(TOP_MACRO_HALO) 2
  source $::env(TRIAL_PDN)
  pdngen
}
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
source flow/scripts/top_fastroute.tcl
source /opt/orfs/flow/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
pin_access
global_route -congestion_iterations 30 -verbose {*}$::env(TRIAL_GRT_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
# Held nets: guide length by layer
set total [dict create]
set count 0
foreach net [$block getNets] {
  if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
  incr count
  foreach g [$net getGuides] {
    set b [$g getBox]
    set len [expr {max([$b xMax] - [$b xMin], [$b yMax] - [$b yMin]) / double($dbu)}]
    dict incr total [[$g getLayer] getName] [expr {int($len)}]
  }
}
puts "TRIAL held nets $count guide um by layer: $total"
report_checks -path_delay max -group_path_count 3 -format end
write_db $::env(TRIAL_OUT)
