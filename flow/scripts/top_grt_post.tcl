# ---------------------------------------------------------------------------
# top_grt_post.tcl  Repair and held net guides after global routing
# ---------------------------------------------------------------------------

# Placement's repair saw straight wires and buffered them over partitions,
# where legalization moved the buffers away. Extracted, 1,302 pins of the
# routed top broke the slew limit (run top_eco). The flow's own unbounded
# repair is off (SKIP_INCREMENTAL_REPAIR). The design rules, setup and hold
# are repaired here, on the layers that global routing gave each net.
estimate_parasitics -global_routing
puts "top_grt_post: before repair"
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/5_1_grt_drv_before.rpt
report_worst_slack -max -digits 1
report_tns -digits 1

# Extracted slews ran up to a fifth above the global route's estimate on
# the scan enable trees (0.386 ns against 0.320 ns, run top_trunks), and
# up to 42% above it on long nets that the detailed route took on M2 or M3
# (cfg_rdata returns and station nets at 0.456 ns, run top_guides). The
# design rules are repaired with TOP_GRT_SLEW_MARGIN percent in hand, and
# no repaired net keeps a wire longer than TOP_MAX_WIRE_LENGTH um, whatever
# layer global routing gave it.
repair_design -verbose -slew_margin $::env(TOP_GRT_SLEW_MARGIN) -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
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

# ---------------------------------------------------------------------------
# Hold on global-route parasitics
# ---------------------------------------------------------------------------

# The tree's repair left hold at +22.0 ps on placement parasitics, and global
# routing read +6.5 ps, yet the extracted route missed hold at FF by 13.5 ps
# on 24 north RX station inputs, whose strip group trunks scale less from SS
# to FF than the spine's tree (run top_trunks). Hold is repaired once more
# here, to the same margin, on the global route's parasitics.
# Setup gets one bounded pass first. The run of record read -87.7 ps here
# (TNS -2.35 ns) on the multiplier paths that the tree's repair had left.
repair_timing_helper -setup -max_iterations $::env(TOP_REPAIR_ITERATIONS)
repair_timing_helper -hold -max_iterations $::env(TOP_REPAIR_ITERATIONS)
global_route -start_incremental
source [file join [file dirname [info script]] top_off_macros.tcl]
detailed_placement
global_route -end_incremental {*}$res_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts "top_grt_post: after hold repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------------
# Held crossing nets on M6 and M7
# ---------------------------------------------------------------------------

# Global routing took 121 of the 429 held crossing nets round the west
# partitions on M2 to M4, through the row gaps and edge strips, where the
# extracted wires reached 948 ps of slew and 414 ps of delay in the channel
# buffer (run top_trunks). Over the partitions M6 carries a row of via stack
# pads every 2 um, which leaves some gcell rows no M6 edge to cross. Each
# held net therefore gets guides of its own: every layer around its two pins,
# and M6 and M7 along its straight line, three gcells tall so that the
# detailed router can step between the pad rows.
# The hook is sourced inside a procedure, so the grid is kept in globals
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set grid  [$block getGCellGrid]
set ::held_grid_x [$grid getGridX]
set ::held_grid_y [$grid getGridY]
set ::held_die    [$block getDieArea]

proc held_gcell {lines value} {
  set index 0
  foreach line $lines {
    if {$line > $value} break
    incr index
  }
  return [expr {$index - 1}]
}

proc held_edge {lines index limit} {
  if {$index < 0} { return [lindex $lines 0] }
  if {$index >= [llength $lines]} { return $limit }
  return [lindex $lines $index]
}

proc held_box {ix0 iy0 ix1 iy1} {
  set die $::held_die
  return [odb::new_Rect [held_edge $::held_grid_x [expr {max($ix0, 0)}] [$die xMax]] \
                       [held_edge $::held_grid_y [expr {max($iy0, 0)}] [$die yMax]] \
                       [held_edge $::held_grid_x [expr {$ix1 + 1}] [$die xMax]] \
                       [held_edge $::held_grid_y [expr {$iy1 + 1}] [$die yMax]]]
}

set held_layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  lappend held_layers [$tech findLayer $name]
}
set held_count 0
foreach net [$block getNets] {
  if {![$net isDoNotTouch] || ![string match crossing_*_net [$net getName]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]]} {
    error "top_grt_post: held net [$net getName] has [llength $iterms] cell pins"
  }
  set ends {}
  foreach iterm $iterms {
    set pin [$iterm getBBox]
    lappend ends [held_gcell $::held_grid_x [expr {([$pin xMin] + [$pin xMax]) / 2}]] \
                 [held_gcell $::held_grid_y [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  }
  lassign $ends ax ay bx by
  $net clearGuides

  # Pin ends
  foreach {x y} $ends {
    odb::dbGuide_create $net [lindex $held_layers 0] [lindex $held_layers 1] \
      [held_box $x $y $x $y] 0
    foreach below [lrange $held_layers 1 5] above [lrange $held_layers 2 6] {
      odb::dbGuide_create $net $below $above \
        [held_box [expr {$x - 1}] [expr {$y - 1}] [expr {$x + 1}] [expr {$y + 1}]] 0
    }
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "M1"} { $guide setIsConnectedToTerm 1 }
  }

  # Corridor
  set corridor [held_box [expr {min($ax, $bx) - 1}] [expr {min($ay, $by) - 1}] \
                         [expr {max($ax, $bx) + 1}] [expr {max($ay, $by) + 1}]]
  odb::dbGuide_create $net [lindex $held_layers 5] [lindex $held_layers 6] $corridor 0
  odb::dbGuide_create $net [lindex $held_layers 6] [lindex $held_layers 6] $corridor 0
  incr held_count
}
puts "top_grt_post: held crossing nets guided on M6 and M7: $held_count"

write_guides $::env(RESULTS_DIR)/route.guide

# ---------------------------------------------------------------------------
# Hold buffers by region
# ---------------------------------------------------------------------------

# Columns, channels and strips from the partitions' outlines
set west_x1 0
set east_x0 [[$block getDieArea] xMax]
set rows_y0 [[$block getDieArea] yMax]
set rows_y1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pimc_branch"} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$centre < [[$block getDieArea] xMax] / 2} {
    set west_x0 [$box xMin]
    set west_x1 [expr {max($west_x1, [$box xMax])}]
  } else {
    set east_x0 [expr {min($east_x0, [$box xMin])}]
  }
  set rows_y0 [expr {min($rows_y0, [$box yMin])}]
  set rows_y1 [expr {max($rows_y1, [$box yMax])}]
}
set channel [expr {round($::env(TOP_CHANNEL) * [$block getDbUnitsPerMicron])}]

# The pin that a chain of hold buffers ends at: a scan input, another data
# pin, or a partition's pin
proc hold_sink {inst} {
  for {set step 0} {$step < 64} {incr step} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { return "none" }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^hold\d+$} [$load getName]]} {
        set next $load
        continue
      }
      if {[[$load getMaster] isBlock]} { return "partition pin" }
      if {[[$iterm getMTerm] getName] eq "SI"} { return "scan input" }
      return "data pin"
    }
    if {[llength [$net getBTerms]]} { return "top output" }
    if {$next eq ""} { return "none" }
    set inst $next
  }
  return "none"
}

set counts [dict create]
set sinks [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  dict incr sinks [hold_sink $inst]
  lassign [$inst getLocation] x y
  if {$y < $rows_y0} {
    set region "south strip"
  } elseif {$y >= $rows_y1} {
    set region "north strip"
  } elseif {$x < $west_x0} {
    set region "west strip"
  } elseif {$x < $west_x1 + $channel} {
    set region "west channel"
  } elseif {$x < $east_x0 - $channel} {
    set region "spine"
  } else {
    set region "east channel"
  }
  dict incr counts $region
}
set total 0
dict for {region count} $counts {
  puts [format "top_grt_post: %5d hold buffers in the %s" $count $region]
  incr total $count
}
puts "top_grt_post: $total hold buffers"
dict for {sink count} $sinks {
  puts [format "top_grt_post: %5d hold buffers on paths to a %s" $count $sink]
}
