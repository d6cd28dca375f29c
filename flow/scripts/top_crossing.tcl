# ---------------------------------------------------------------------------
# top_crossing.tcl  West-edge port nets across the west partition column
# ---------------------------------------------------------------------------

# The west-edge ports (TX reference, register port, resets, scan) reach the
# spine across the west column, 210 um of partitions with no rows. Repair
# put its repeaters on those nets over the partitions, and legalization
# threw them into the channel or the west strip: txref_in reached its
# register 950 ps after the port (setup -362.8 ps after the tree). Each
# port's buffer now stands in the west strip at its pin, and a crossing net
# of at most TOP_CROSSING_FANOUT sinks is marked dont_touch, so that it
# crosses unrepeated on M6 and M7. Repair may still size the buffer, and
# high-fanout nets (scan_en, test_mode) keep their repair tree.
source [file join [file dirname [info script]] top_floorplan.tcl]
global block dbu west_strip
set clocks {clk reg_clk}
set moved 0
set held  0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clocks} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} continue
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$box xMin] != [[$block getDieArea] xMin]} continue
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} continue
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # The port buffer: the one cell on the port's net
  set iterms [$port_net getITerms]
  if {[llength $iterms] != 1 && ![string match scan_* $name]} {
    error "top_crossing: port $name has [llength $iterms] cell pins on its net, expected its buffer"
  }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    # Scan ports, stitched after port buffering, reach their flop directly
    if {[string match scan_* $name]} {
      $port_net setDoNotTouch 1
      incr held
      continue
    }
    error "top_crossing: port $name is buffered by [[$buffer getMaster] getName]"
  }
  set other ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $port_net} {
      set other [$iterm getNet]
    }
  }
  if {$other eq ""} {
    error "top_crossing: port buffer [$buffer getName] of $name drives nothing"
  }
  set x [expr {round(($west_strip / 2.0) * $dbu) - [[$buffer getMaster] getWidth] / 2}]
  $buffer setLocation $x [expr {$pin_y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  incr moved
  if {[llength [$other getITerms]] - 1 <= $::env(TOP_CROSSING_FANOUT)} {
    $other setDoNotTouch 1
    incr held
  }
}
if {$moved == 0} {
  error "top_crossing: no west-edge port buffer found"
}
puts "top_crossing: $moved port buffers in the west strip, $held crossing nets dont_touch"
