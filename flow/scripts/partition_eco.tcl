# ---------------------------------------------------------------------------
# partition_eco.tcl  Threshold-voltage ECO on the routed partition
# ---------------------------------------------------------------------------

# The flow repairs on global-route parasitics. Once extracted, the delay
# SRAM's read data misses setup at SS (run branch_route2): each rd_out net
# runs about 90 um to 40 loads. Cells on those paths move to the SLVT flavour,
# which has the same layout apart from the implant, so no cell moves and no
# wire changes; only the GDS is written again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc eco_report {tag} {
  puts "ECO $tag:"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

# Geometry of a master: size and every pin shape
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

# Extracted timing before
eco_extract 5_eco_in
eco_report "before"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}

# Setup by threshold voltage alone. A master swap marks its nets for the
# global router, which crashes (in addDirtyNet) unless it holds routes, and
# once started it strips the wires of those nets. So the resizer only
# chooses the swaps here, and they are made on a fresh copy of the database.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(PIMC_ECO_SETUP_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp

# Every change must be a swap within one footprint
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

# Signal nets with wires
proc eco_routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr count }
  }
  return $count
}

set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(RESULTS_DIR)/5_eco_in.odb
set fresh_block [[$fresh getChip] getBlock]
set routed [eco_routed_nets $fresh_block]
dict for {name master} $swaps {
  [$fresh_block findInst $name] swapMaster [$fresh findMaster $master]
}
if {[eco_routed_nets $fresh_block] != $routed} {
  error "ECO: the swaps removed wires"
}
puts "ECO routed signal nets kept: $routed"

# Extracted timing after, from the same wires: the resizer estimates the nets
# of swapped cells, so their extracted values are read again
read_spef $::env(RESULTS_DIR)/5_eco_in.spef
eco_report "after"

odb::write_db $fresh $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_eco_in.sdc $::env(RESULTS_DIR)/5_route.sdc
puts "ECO done"
