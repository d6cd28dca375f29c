# ---------------------------------------------------------------------------
# top_release.tcl  Stations and crossings released before repair
# ---------------------------------------------------------------------------

global block
set block [ord::get_db_block]

# Scan ports, now stitched, cross like the other west-edge ports
source [file join [file dirname [info script]] top_crossing.tcl]
set planned 0
foreach bterm [west_ports] {
  if {[string match scan_* [$bterm getName]]} {
    incr planned [plan_crossing $bterm]
  }
}
puts "top_release: $planned scan ports crossed"

# repair_design resizes fixed cells in place and leaves them overlapping,
# so the stations that top_stations.tcl fixed and the crossing buffers
# become movable before it, and detailed placement legalizes them where
# they stand
set released 0
set crossing 0
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [$inst isBlock]} continue
  if {[regexp {^u_rx_(south|north)\d/} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  } elseif {[crossing_net $inst] ne ""} {
    $inst setPlacementStatus PLACED
    incr crossing
  }
}
if {$released == 0 || $crossing == 0} {
  error "top_release: $released station cells and $crossing crossing buffers fixed, expected both"
}

# Repair and clock buffers may use the strips and channels again
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "top_release: $released station cells and $crossing crossing buffers movable, $removed placement blockages removed"
