# ---------------------------------------------------------------------------
# top_pins.tcl  Top-level pin placement by edge
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] top_floorplan.tcl]

global track offset pin_depth
set track     0.048
set offset    0.012
set pin_depth 0.5

# Pins spread evenly over [low, high] along one edge, on the track grid,
# in list order: west to east on the north and south edges, north to south
# on the west edge
# Pins keep place_pin's default status, FIRM. With -placed_status the flow's
# I/O placement (3_2_place_iop), which runs whatever FOOTPRINT_TCL says,
# moved every port: the west RX inputs went east of the spine, and
# cfr_dpd_out went to the north edge.
proc spread_pins {names layer edge low high} {
  global die_height track offset pin_depth
  set count [llength $names]
  if {$count == 0} {
    error "no ports for the $edge edge between $low and $high"
  }
  set step [expr {($high - $low) / $count}]
  if {$step < 2 * $track} {
    error "[llength $names] pins need more than [expr {$high - $low}] um on the $edge edge"
  }
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$low + ($index + 0.5) * $step}]
    if {$edge eq "west"} {
      set along [expr {$high - ($index + 0.5) * $step}]
    }
    set along [expr {round(($along - $offset) / $track) * $track + $offset}]
    switch $edge {
      north {
        set location [list $along $die_height]
        set size     [list 0.024 $pin_depth]
      }
      south {
        set location [list $along 0]
        set size     [list 0.024 $pin_depth]
      }
      west {
        set location [list 0 $along]
        set size     [list $pin_depth 0.024]
      }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

proc bus_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary -decreasing $names]
}

# Bits 33b+32 to 33b belong to branch b
proc branch_bits {bus branch} {
  set bits {}
  for {set bit [expr {33 * $branch}]} {$bit < 33 * $branch + 33} {incr bit} {
    lappend bits [get_full_name [get_ports "${bus}\[$bit\]"]]
  }
  return $bits
}

# ---------------------------------------------------------------------------
# North and south edges
# ---------------------------------------------------------------------------

spread_pins [lreverse [bus_bits cfr_dpd_in*]]  M5 north [expr {$spine_x0 + 1}] [expr {$spine_x1 - 1}]
spread_pins [lreverse [bus_bits cfr_dpd_out*]] M5 south [expr {$spine_x0 + 1}] [expr {$spine_x1 - 1}]

for {set branch 0} {$branch < 8} {incr branch} {
  lassign [branch_span $branch] low high
  spread_pins [branch_bits rx_out $branch] M5 north $low $high
  spread_pins [branch_bits rx_in  $branch] M5 south $low $high
}

# ---------------------------------------------------------------------------
# West edge
# ---------------------------------------------------------------------------

set north_half [concat [bus_bits txref_in*] reg_req reg_we [bus_bits reg_addr*] \
                  [bus_bits reg_wdata*] reg_ack [bus_bits reg_rdata*]]
set south_half [concat reg_clk rst_n reg_rst_n scan_en test_mode \
                  [bus_bits scan_in*] [bus_bits scan_out*]]

spread_pins $north_half M4 west [expr {$centre_y + 1}] [expr {$die_height - $edge_strip}]
place_pin -pin_name clk -layer M4 -pin_size [list $pin_depth 0.024] -force_to_die_boundary \
  -location [list 0 [expr {round(($centre_y - $offset) / $track) * $track + $offset}]]
spread_pins $south_half M4 west $edge_strip [expr {$centre_y - 1}]

# Every port has a place, and the east edge none
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin location"
  }
}
