# ---------------------------------------------------------------------------
# top_eco_route.tcl  Slew repair, hold buffers and marker nets, ahead of the route
# ---------------------------------------------------------------------------

# Runs after the flavour swaps of top_route_eco.tcl, on their database.
# Slew and capacitance are repaired on the extracted parasitics, a hold
# endpoint that the swaps left below zero gets a delay cell ahead of its
# data pin, and every signal net of a marker that the detailed route left
# loses its wires. Only the nets of new, resized and marker cells lose
# their wires and get an incremental global route here. The detailed route
# that keeps every other wire runs in a session of its own
# (top_eco_droute.tcl): in this one, with both corners' extraction, the
# resizer and the global router loaded, it was ended by the kernel at
# 49 GB. With nothing to mend, the database passes through unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# The flavour swaps moved no wire, so the ECO's extraction still holds
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_in.spef
}
puts "ECO route before:"
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------------
# Hold endpoints
# ---------------------------------------------------------------------------

# Endpoints are listed first, since a path object goes stale once a buffer
# is inserted. A partition's input pin takes its delay cell on the top's
# side of the pin.
set ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path_end endpoint]
  if {[$pin is_top_level_port]} {
    puts "ECO route: hold at port [get_full_name $pin] left as it is"
    continue
  }
  lappend ends [list $pin [get_full_name $pin] [get_property $path_end slack]]
}

# ---------------------------------------------------------------------------
# Marker nets
# ---------------------------------------------------------------------------

# The detailed route's report names the nets of each marker it left
set markers 0
set marker_nets {}
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
  foreach source $sources {
    if {![regexp {^net:(.*)$} $source -> name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      # The report escapes brackets that the database may not
      set plain [string map {\\ ""} $name]
      foreach candidate [$block getNets] {
        if {[string map {\\ ""} [$candidate getName]] eq $plain} {
          set net $candidate
          break
        }
      }
    }
    if {$net eq "NULL"} {
      error "ECO route: no net $name of a marker"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    puts "ECO route: marker net [$net getName] routed again"
    lappend marker_nets $net
  }
}
close $report
puts "ECO route: [llength $ends] hold endpoints below 0 ps, $markers markers"

# ---------------------------------------------------------------------------
# Design rules on the extracted parasitics
# ---------------------------------------------------------------------------

# Global routing repairs slew and capacitance on its own estimate with
# TOP_GRT_SLEW_MARGIN percent in hand, yet detours of the detailed route
# took long station nets and flop outputs of run top_guides up to 621 ps
# against the 320 ps limit once extracted. repair_design mends them here on
# the ECO's extraction, with TOP_ECO_DRV_MARGIN percent in hand for the
# difference between this extraction and sign-off's. The nets of its new
# and resized cells are routed again below.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc eco_drv_counts {} {
  return [format "slew %d, capacitance %d" [sta::max_slew_violation_count] \
            [sta::max_capacitance_violation_count]]
}
puts "ECO route design rules before: [eco_drv_counts] pins over the limit"
report_check_types -max_slew -max_capacitance -violators -digits 3 \
  > $::env(REPORTS_DIR)/5_5_eco_drv_before.rpt

global_route -start_incremental
repair_design -verbose -slew_margin $::env(TOP_ECO_DRV_MARGIN) \
  -cap_margin $::env(TOP_ECO_DRV_MARGIN) -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)

# New and resized cells
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    lappend changed $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
    lappend changed $inst
  }
}
if {[llength [$block getInsts]] < [dict size $masters] + $added} {
  error "ECO route: repair_design removed cells"
}
puts "ECO route design rules: $added cells added, $resized resized"
puts "ECO route design rules after, new nets unextracted: [eco_drv_counts] pins over the limit"

# The detailed route's session reads whether it has nets to route
proc eco_edit_mark {route} {
  set mark [open $::env(RESULTS_DIR)/5_5_eco_edit.txt w]
  puts $mark "route $route"
  close $mark
}
if {![llength $ends] && ![llength $marker_nets] && ![llength $changed]} {
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco_edit.odb
  eco_edit_mark 0
  puts "ECO edit done"
  exit
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

remove_fillers

set dirty $marker_nets
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend dirty $net
    }
  }
}
set buffers 0
set delay_cell [get_name [lindex [get_lib_cells */$::env(TOP_ECO_DELAY_CELL)] 0]]
foreach end $ends {
  # Found again by name: repair_design may have resized its cell
  lassign $end pin pin_name slack
  set pin [get_pins $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  incr buffers
  insert_buffer -buffer_cell $delay_cell -load_pins [list $pin_name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold_$buffers -net_name eco_hold_${buffers}_net
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  puts [format "ECO route: %s (%s) ahead of %s, slack %.1f ps" [$buffer getName] \
    [[$buffer getMaster] getName] $pin_name $slack]
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin getNet] ne "NULL" && [[$buffer_pin getNet] getSigType] eq "SIGNAL"} {
      lappend dirty [$buffer_pin getNet]
    }
  }
}
puts "ECO route: $buffers delay cells, [llength [lsort -unique $dirty]] nets to route again"

# Placed cells are locked while the new and resized ones are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Incremental route
# ---------------------------------------------------------------------------

foreach net [lsort -unique $dirty] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_edit.odb
eco_edit_mark 1
puts "ECO edit done, $markers markers before"
