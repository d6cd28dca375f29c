# ---------------------------------------------------------------------------
# partition_route_fix.tcl  Reroute the markers left by the detailed route
# ---------------------------------------------------------------------------

# The detailed route ends after DETAILED_ROUTE_END_ITERATION. In run
# branch_next its markers all lay in one spot by the west pin edge, where
# the hold buffers of the input ports crowd, and from iteration 35 on the
# router kept three of them while each iteration took over half an hour.
# This stage reads the markers the route left, takes the wires off their
# nets and off every net of the cells within PIMC_FIX_HALO um of them, and
# routes those nets again from their global-route guides. Cells do not move.
# The detailed router then works over the whole die again: on run
# branch_next's database it ran pin access and two first iterations over
# every tile (40 minutes on 8 threads) before the later ones narrowed to the
# tiles with markers. Markers that remain are reported, not waived:
# sign-off judges them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(PIMC_FIX_HALO) * $dbu)}]

# Markers of a detailed-route report as dicts: type, srcs, box (dbu), layer.
# A line of any other form stops the stage.
proc fix_read_markers {path dbu} {
  if {![file exists $path]} {
    error "FIX: no marker report $path"
  }
  set markers {}
  set current {}
  set fh [open $path]
  while {[gets $fh line] >= 0} {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      if {[dict size $current]} { error "FIX: marker without a box in $path" }
      set current [dict create type $type srcs {}]
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> srcs]} {
      if {![dict size $current]} { error "FIX: sources without a marker in $path" }
      dict set current srcs [string trim $srcs]
    } elseif {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x0 y0 x1 y1 layer]} {
      if {![dict size $current]} { error "FIX: box without a marker in $path" }
      set box {}
      foreach v [list $x0 $y0 $x1 $y1] { lappend box [expr {round($v * $dbu)}] }
      dict set current box $box
      dict set current layer $layer
      lappend markers $current
      set current {}
    } elseif {[string trim $line] ne ""} {
      error "FIX: unparsed line in $path: $line"
    }
  }
  close $fh
  if {[dict size $current]} { error "FIX: marker without a box in $path" }
  return $markers
}

proc fix_signal_net {net} {
  expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# Signal nets named by a marker or attached to a cell near it
proc fix_marker_nets {block marker halo} {
  set nets {}
  foreach src [dict get $marker srcs] {
    if {![regexp {^(\w+):(.+)$} $src -> kind name]} {
      error "FIX: unparsed source $src"
    }
    switch -- $kind {
      net {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "FIX: marker names unknown net $name" }
        if {[fix_signal_net $net]} { lappend nets $net }
      }
      inst {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "FIX: marker names unknown instance $name" }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[fix_signal_net $net]} { lappend nets $net }
        }
      }
      obs - bterm {}
      default { error "FIX: unknown source kind $kind" }
    }
  }
  lassign [dict get $marker box] x0 y0 x1 y1
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    if {[$b xMax] < $x0 - $halo || [$b xMin] > $x1 + $halo ||
        [$b yMax] < $y0 - $halo || [$b yMin] > $y1 + $halo} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[fix_signal_net $net]} { lappend nets $net }
    }
  }
  return $nets
}

# Length and entry count of a net's wire, to tell which nets the router changed
proc fix_wire_key {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  return [$wire length]/[$wire count]
}

set report_in $::env(REPORTS_DIR)/5_route_drc.rpt
set markers [fix_read_markers $report_in $dbu]
puts "FIX markers in: [llength $markers] ($report_in)"
foreach marker $markers {
  puts "FIX marker: [dict get $marker type] on [dict get $marker layer] at\
        [lmap v [dict get $marker box] {expr {$v / double($dbu)}}]: [dict get $marker srcs]"
}

set markers_out [llength $markers]
if {[llength $markers]} {
  set chosen [dict create]
  foreach marker $markers {
    foreach net [fix_marker_nets $block $marker $halo] {
      dict set chosen [$net getName] $net
    }
  }
  puts "FIX nets to route again: [dict size $chosen]"

  set keys [dict create]
  foreach net [$block getNets] {
    if {[fix_signal_net $net] && ![dict exists $chosen [$net getName]]} {
      dict set keys [$net getName] [fix_wire_key $net]
    }
  }

  dict for {name net} $chosen {
    if {[llength [$net getGuides]] == 0} {
      error "FIX: net $name has no global-route guide"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }

  set fix_args [list -output_drc $::env(REPORTS_DIR)/5_4_route_fix_drc.rpt \
                 -output_maze $::env(RESULTS_DIR)/maze_fix.log \
                 -droute_end_iter $::env(PIMC_FIX_END_ITER) -verbose 1]
  append_env_var fix_args dbProcessNode -db_process_node 1
  append_env_var fix_args OR_SEED -or_seed 1
  append_env_var fix_args OR_K -or_k 1
  append_env_var fix_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var fix_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var fix_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var fix_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  log_cmd detailed_route {*}$fix_args

  if {![design_is_routed]} {
    error "FIX: the design has unrouted nets"
  }

  set moved 0
  dict for {name key} $keys {
    if {[fix_wire_key [$block findNet $name]] ne $key} { incr moved }
  }
  puts "FIX other nets whose wires changed: $moved"
  set markers_out [llength [fix_read_markers $::env(REPORTS_DIR)/5_4_route_fix_drc.rpt $dbu]]
} else {
  file copy -force $report_in $::env(REPORTS_DIR)/5_4_route_fix_drc.rpt
}
puts "FIX markers out: $markers_out"

# A reroute that ends with more markers than it began with is not kept: on
# the database of run branch_next it turned 8 markers into 154 after 10
# iterations. The routed database then goes on unchanged, with its markers.
if {[llength $markers] && $markers_out >= [llength $markers]} {
  puts "FIX kept the routed database: $markers_out markers after the reroute against [llength $markers] before"
  file copy -force $report_in $::env(REPORTS_DIR)/5_4_route_fix_drc.rpt
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_route_fix.odb
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_4_route_fix.sdc
} else {
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_route_fix_antennas.log
  orfs_write_db $::env(RESULTS_DIR)/5_4_route_fix.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_route_fix.sdc
}
puts "FIX done"
