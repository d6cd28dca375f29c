# ---------------------------------------------------------------------------
# top_route_eco.tcl  Scripted stage on the routed top, ahead of finishing
# ---------------------------------------------------------------------------

# Three steps: net names that clash with cell names are renamed; cells on
# paths that miss setup on extracted parasitics move to the SLVT flavour;
# cells on paths that miss hold move one flavour slower (SLVT to LVT, LVT
# to RVT) where their setup slack allows. Every swap keeps the footprint,
# so no cell moves and no wire changes.

# Net names. A net that takes the name of a cell reads wrongly from the
# extracted SPEF, whose node "name:N" then reads as a pin of that cell
# (STA-1652 on 566 clock trunk, group and crossing nets in run top_route).
# The scripts that create those nets now name them apart; any clash left
# is renamed here with the suffix "_net". Only names change: no cell, pin
# or wire moves.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]

proc eco_clashes {block} {
  set clashes {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend clashes $net
    }
  }
  return $clashes
}

set wires_before 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { incr wires_before }
}

set clashes [eco_clashes $block]
puts "ECO nets named as a cell: [llength $clashes]"
foreach net $clashes {
  set old [$net getName]
  set new "${old}_net"
  if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    error "ECO: the name $new is taken"
  }
  if {![$net rename $new]} {
    error "ECO: $old could not be renamed"
  }
}

set left [llength [eco_clashes $block]]
if {$left} {
  error "ECO: $left nets still carry a cell's name"
}
set wires_after 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { incr wires_after }
}
if {$wires_after != $wires_before} {
  error "ECO: routed nets changed from $wires_before to $wires_after"
}
puts "ECO nets renamed: [llength $clashes], routed nets: $wires_after"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_in.odb

# ---------------------------------------------------------------------------
# Threshold-voltage swaps on extracted parasitics
# ---------------------------------------------------------------------------

# The flow repairs on global-route parasitics, which at the top read setup
# 20 to 45 ps apart from extraction. Cells on the paths that miss setup
# once extracted move to the SLVT flavour of the same footprint, as in the
# partition's ECO (partition_eco.tcl): no cell moves and no wire changes.
# The resizer only chooses the swaps, since a master swap marks its nets
# for the global router, which then strips their wires; the swaps are made
# on a fresh copy of the renamed database.
set eco_setup_margin 10
set_propagated_clock [all_clocks]

proc eco_report {tag} {
  puts "ECO $tag:"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

proc eco_footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

proc eco_routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr count }
  }
  return $count
}

# One set of RC rules serves both corners, and the SPEF is read into each
# corner by name. Read once, it left the RX station paths of run top_guides
# above the hold margin here, where sign-off read -5.4 ps at FF.
proc eco_read_spef {file} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $file
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_in.spef
eco_read_spef $::env(RESULTS_DIR)/5_4_eco_in.spef
eco_report "before"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp

set swaps [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { error "ECO: new instance $name" }
  set old [dict get $before $name]
  set new [$inst getMaster]
  if {$old eq $new} continue
  if {[eco_footprint $old] ne [eco_footprint $new]} {
    error "ECO: $name changed from [$old getName] to [$new getName], another footprint"
  }
  puts "ECO swap $name [$old getName] -> [$new getName]"
  dict set swaps $name [$new getName]
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "ECO: instances were removed"
}
puts "ECO cells swapped: [dict size $swaps]"

set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(RESULTS_DIR)/5_4_eco_in.odb
set fresh_block [[$fresh getChip] getBlock]
set routed [eco_routed_nets $fresh_block]
dict for {name master} $swaps {
  [$fresh_block findInst $name] swapMaster [$fresh findMaster $master]
}
if {[eco_routed_nets $fresh_block] != $routed} {
  error "ECO: the swaps removed wires"
}
puts "ECO routed signal nets kept: $routed"

# Extracted timing after, from the same wires
eco_read_spef $::env(RESULTS_DIR)/5_4_eco_in.spef
eco_report "after setup swaps"

# ---------------------------------------------------------------------------
# Hold: swaps to a slower flavour on extracted parasitics
# ---------------------------------------------------------------------------

# Sign-off of run top_guides missed hold by up to 15.6 ps at FF on short
# station-to-station paths across the clock's trunk and spine branches
# (u_rx_row2 to u_rx_north2: QN, one inverter, D), by 4.1 ps at SS at TX
# input registers, and removal by 3.8 ps at the reset synchroniser. Hold
# buffers would need a detailed route of the whole top; a slower flavour of
# the same footprint needs none. On each path below the margin, the data
# cell with the most setup slack moves one step slower (SLVT to LVT, LVT to
# RVT), as long as its setup slack stays above the setup margin and the
# slew on its net within the slew margin; the path is read again after
# each swap. Cells inside partitions, macros and the
# clock network are left alone.
set eco_hold_margin 8
set eco_hold_setup_keep 15
# A weaker cell slows its net's edges: no swap may take a slew above 90%
# of the 320 ps limit, nor make one above it worse
set eco_hold_slew_keep 288

proc eco_slower {name} {
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower]} { return $slower }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} { return $slower }
  return ""
}

# Data cells of a path: the drivers after its startpoint, outside the
# clock network (nets that the tree builder marked CLOCK)
proc eco_path_cells {path_end} {
  set start [get_property $path_end startpoint]
  set start_inst ""
  if {![$start is_top_level_port]} { set start_inst [get_full_name [$start instance]] }
  set cells {}
  set seen [expr {$start_inst eq ""}]
  # The path's pins may come from the endpoint back: put them in order
  set pins [[$path_end path] pins]
  set end_name [get_full_name [get_property $path_end endpoint]]
  if {[llength $pins] && [get_full_name [lindex $pins 0]] eq $end_name} {
    set pins [lreverse $pins]
  }
  foreach pin $pins {
    if {[$pin is_top_level_port]} { set seen 1; continue }
    set inst [$pin instance]
    if {!$seen} {
      if {[get_full_name $inst] ne $start_inst} continue
      set seen 1
    }
    if {[sta::pin_direction $pin] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    lappend cells $inst $pin
  }
  return $cells
}

# Setup slack of a cell: the least over its pins, so that a register's
# own setup check counts as well as the paths through its output
proc eco_setup_slack {pin} {
  set least 1e9
  foreach cell_pin [get_pins -of_objects [$pin instance]] {
    set slack [get_property $cell_pin slack_max]
    if {$slack eq "" || [string is double -strict $slack] == 0} continue
    if {$slack < $least} { set least $slack }
  }
  return $least
}

# Worst slew on the net that a pin drives, in ps
proc eco_net_slew {pin} {
  set worst 0
  foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
    set slew [get_property $net_pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
  }
  return $worst
}

proc eco_hold_ends {margin} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    lappend pins [get_property $path_end endpoint]
  }
  return $pins
}

set hold_swaps [dict create]
set hold_rounds 0
set hold_told 0
set db [ord::get_db]
while {$hold_rounds < 8} {
  incr hold_rounds
  set ends [eco_hold_ends $eco_hold_margin]
  puts "ECO hold round $hold_rounds: [llength $ends] endpoints below $eco_hold_margin ps"
  if {![llength $ends]} break
  set progress 0
  foreach endpoint $ends {
    # Paths are read again after every swap: a swap ends the old ones
    set path_end [find_timing_paths -path_delay min -to $endpoint -group_path_count 1]
    if {![llength $path_end]} continue
    set path_end [lindex $path_end 0]
    set end_name [get_full_name $endpoint]
    if {[get_property $path_end slack] >= $eco_hold_margin} continue
    set best ""
    set best_slack -1e9
    set listed {}
    foreach {inst pin} [eco_path_cells $path_end] {
      set dbinst [sta::sta_to_db_inst $inst]
      set master [$dbinst getMaster]
      set slack [eco_setup_slack $pin]
      lappend listed "[$dbinst getName] [$master getName] setup $slack"
      if {[$master isBlock] || [$dbinst isDoNotTouch]} continue
      set slower [eco_slower [$master getName]]
      if {$slower eq "" || [$db findMaster $slower] eq "NULL"} continue
      if {[get_lib_cells -quiet */$slower] eq ""} continue
      if {$slack > $best_slack} {
        set best_slack $slack
        set best [list $inst $pin $dbinst $slower [$master getName]]
      }
    }
    if {$best eq "" || $best_slack < $eco_hold_setup_keep} {
      if {$hold_told < 5} {
        incr hold_told
        puts "ECO hold: no swap left on the path to $end_name, cells: [join $listed {; }]"
      }
      continue
    }
    lassign $best inst pin dbinst slower old
    set name [$dbinst getName]
    set slew_before [eco_net_slew $pin]
    replace_cell $inst [lindex [get_lib_cells */$slower] 0]
    if {[eco_setup_slack $pin] < $eco_hold_setup_keep} {
      replace_cell $inst [lindex [get_lib_cells */$old] 0]
      puts "ECO hold: $name to $slower undone, setup below $eco_hold_setup_keep ps"
      continue
    }
    set slew_after [eco_net_slew $pin]
    if {$slew_after > $eco_hold_slew_keep && $slew_after > $slew_before} {
      replace_cell $inst [lindex [get_lib_cells */$old] 0]
      puts "ECO hold: $name to $slower undone, slew [format %.1f $slew_after] ps over $eco_hold_slew_keep ps"
      continue
    }
    if {[eco_footprint [$db findMaster $old]] ne [eco_footprint [$db findMaster $slower]]} {
      error "ECO: $name from $old to $slower changes the footprint"
    }
    puts "ECO hold swap $name $old -> $slower (for $end_name)"
    dict set hold_swaps $name $slower
    set progress 1
  }
  if {!$progress} break
}
set hold_left [llength [eco_hold_ends 0]]
puts "ECO hold cells swapped: [dict size $hold_swaps], endpoints still below 0 ps: $hold_left"
dict for {name master} $hold_swaps {
  [$fresh_block findInst $name] swapMaster [$fresh findMaster $master]
  dict set swaps $name $master
}
if {[eco_routed_nets $fresh_block] != $routed} {
  error "ECO: the hold swaps removed wires"
}
eco_read_spef $::env(RESULTS_DIR)/5_4_eco_in.spef
eco_report "after"

odb::write_db $fresh $::env(RESULTS_DIR)/5_route.odb
puts "ECO done"
