# ---------------------------------------------------------------------------
# top_route_eco.tcl  Scripted stage on the routed top, ahead of finishing
# ---------------------------------------------------------------------------

# Two steps: net names that clash with cell names are renamed, and cells on
# paths that miss setup on extracted parasitics move to the SLVT flavour.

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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_in.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_in.spef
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
read_spef $::env(RESULTS_DIR)/5_4_eco_in.spef
eco_report "after"

odb::write_db $fresh $::env(RESULTS_DIR)/5_route.odb
puts "ECO done"
