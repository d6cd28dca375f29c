# ---------------------------------------------------------------------------
# top_ports.tcl  Port buffers and west-edge crossings before placement
# ---------------------------------------------------------------------------

# The flow's own port buffering (DONT_BUFFER_PORTS = 1) runs here instead,
# so that the crossings are fixed before global placement and pull the
# logic behind the west-edge ports to the spine rather than to the west
# strip. Scan ports are stitched after placement and crossed in
# top_release.tcl.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

source [file join [file dirname [info script]] top_crossing.tcl]
set planned 0
foreach bterm [west_ports] {
  if {[string match scan_* [$bterm getName]]} continue
  incr planned [plan_crossing $bterm]
}
if {$planned == 0} {
  error "top_ports: no west-edge port crossed"
}
puts "top_ports: $planned west-edge ports crossed"

# Row gaps
# The 2 um gaps between partition rows have no rows of their own, and the
# router ran long nets along them on M2 and M3: held crossing nets 210 um
# on M2 reached 0.97 ns of slew, and strip nets 330 um (run top_eco). With
# M2 to M5 blocked there, such nets cross the partitions on M6 and M7. On
# the grid with 1.6 um M8 straps the blockage sent them round the north
# strip instead (trial run top_next); on the present grid, with
# resistance-aware layer assignment, the held nets kept 66.8 mm of their
# guides on M6 and 23.6 mm on M2 and M4 with the gaps blocked, against
# 46.5 and 44.3 mm with them open, at the same slack (trial runs top_grt_d
# and top_grt_e). Some still run along the die's north edge.
set gaps 0
foreach column {0 1} {
  for {set row 1} {$row < 4} {incr row} {
    set x0 [expr {round($column_x0($column) * $dbu)}]
    set x1 [expr {round(($column_x0($column) + $part_width) * $dbu)}]
    set y0 [expr {round(($row_y0($row) + $part_height) * $dbu)}]
    set y1 [expr {round($row_y0([expr {$row - 1}]) * $dbu)}]
    foreach layer {M2 M3 M4 M5} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    }
    incr gaps
  }
}
puts "top_ports: M2 to M5 blocked in $gaps row gaps"
