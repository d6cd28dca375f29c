# ---------------------------------------------------------------------------
# top_release.tcl  Stations and strips released before repair
# ---------------------------------------------------------------------------

global block
set block [ord::get_db_block]

# repair_design resizes fixed cells in place and leaves them overlapping,
# so the stations that top_stations.tcl fixed become movable before it and
# detailed placement legalizes them where they stand
set released 0
foreach inst [$block getInsts] {
  if {[regexp {^u_rx_(south|north)\d/} [$inst getName]] && [$inst isFixed]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
if {$released == 0} {
  error "top_release: no fixed station cell found"
}

# Repair and clock buffers may use the strips and channels again
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "top_release: $released station cells movable, $removed placement blockages removed"

# West-edge port buffers to their pins, crossing nets held unrepeated
source [file join [file dirname [info script]] top_crossing.tcl]
