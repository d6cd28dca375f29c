# ---------------------------------------------------------------------------
# branch_pins.tcl  Partition pin plan on the west edge
# ---------------------------------------------------------------------------

# Every signal pin sits on the west edge on M4, which faces the spine in R0
# (east column) and, mirrored MY, in the west column too, so one plan serves
# both. Groups run north to south with clk alone at mid-height.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set m4    [[$block getTech] findLayer M4]
set grid  [$block findTrackGrid $m4]
set track [lindex [$grid getGridY] 0]
set step  [expr {[lindex [$grid getGridY] 1] - $track}]

# Pins used to stand at every second track. The rebuilt partition's
# detailed route then kept its last markers at the bcast group (run
# branch_next): its 129 pins took 12.4 um of edge, and their input and
# hold buffers (about 600 cells) crowded into 12 by 8 um beside the first M5
# strap pair, whose via stacks block M3 at every row. The bcast pins now
# stand at every fourth track and the others at every third, which the
# north half of the edge still holds.
set group_gap [expr {round(1.0 * $dbu)}]
set pin_size  {0.24 0.024}
set west      [expr {double([$die xMin]) / $dbu}]

proc place_group {names y_start {tracks 3}} {
  upvar step step west west pin_size pin_size dbu dbu
  set pitch [expr {$tracks * $step}]
  set y $y_start
  foreach name $names {
    place_pin -pin_name $name -layer M4 -pin_size $pin_size \
      -location [list $west [expr {double($y) / $dbu}]] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
  return $y
}

proc bus {name high low} {
  set bits {}
  for {set i $high} {$i >= $low} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# North groups
set y [expr {[$die yMax] - round(1.0 * $dbu)}]
set y [expr {$y - ($y - $track) % $step}]
set y [place_group [bus bcast_in 128 0] $y 4]

set y [expr {$y - $group_gap - ($y - $group_gap - $track) % $step}]
set y [place_group [concat cfg_req cfg_we [bus cfg_addr 7 0] [bus cfg_wdata 31 0] \
                           cfg_ack [bus cfg_rdata 31 0]] $y]

set y [expr {$y - $group_gap - ($y - $group_gap - $track) % $step}]
set y [place_group [concat [bus rx_in 32 0] [bus rx_out 32 0]] $y]

# Clock at mid-height
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set middle [expr {$middle - ($middle - $track) % $step}]
if {$middle >= $y} {
  error "pin groups reach below mid-height ([expr {double($y) / $dbu}] um), no room for clk"
}
place_group clk $middle

# South group
set y [expr {$middle - $group_gap - ($middle - $group_gap - $track) % $step}]
place_group [concat rst_n scan_en test_mode [bus scan_in 3 0] [bus scan_out 3 0]] $y

# Every port must now be placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place in the pin plan"
  }
}
