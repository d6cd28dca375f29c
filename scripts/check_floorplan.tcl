# ---------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ---------------------------------------------------------------------------

# openroad -exit -no_init scripts/check_floorplan.tcl, with CHECK_LEVEL
# (pimc_branch or pimc_top), CHECK_ODB and CHECK_CONFIG (its config.mk) in
# the environment. Every miss is printed; any miss exits 1.

set level  $::env(CHECK_LEVEL)
set failed 0

proc fail {message} {
  upvar #0 failed failed
  puts "FAIL  $message"
  set failed 1
}

proc pass {message} {
  puts "ok    $message"
}

# Flow settings as written in the level's config.mk
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

proc setting {name} {
  upvar #0 settings settings
  if {![dict exists $settings $name]} {
    fail "config.mk does not set $name"
    return ""
  }
  return [dict get $settings $name]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  upvar #0 dbu dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# A shape reaching into a keep-out {x0 y0 x1 y1}, abutting excepted
proc inside_keep_out {box keep_out} {
  lassign $keep_out x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# ---------------------------------------------------------------------------
# Targets by level
# ---------------------------------------------------------------------------

# The partition's 54% holds for the routed database. The tree, the hold
# buffers and repair add about five points after the floorplan, so the
# floorplan and placed databases are held to 49.5% (specification 8.1).
# CHECK_STAGE global_place is the database after global placement, where
# the chains are stitched but cells still overlap the SRAM keep-out until
# they are legalized.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "floorplan"}]
if {$stage ni {floorplan global_place final}} {
  error "CHECK_STAGE is $stage, not floorplan, global_place or final"
}

if {$level eq "pimc_branch"} {
  set target_utilization [expr {$stage eq "final" ? 54.0 : 49.5}]
  set max_layer          M5
  set supply_pin_layer   M5
  set chains             {clk 0 4}
} elseif {$level eq "pimc_top"} {
  set target_utilization {}
  set max_layer          M7
  set supply_pin_layer   {}
  set chains             {clk 32 8 reg_clk 40 1}
} else {
  error "CHECK_LEVEL must be pimc_branch or pimc_top, not $level"
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set layer [setting MAX_ROUTING_LAYER]
if {$layer eq $max_layer} {
  pass "signal routing ends on $max_layer"
} else {
  fail "MAX_ROUTING_LAYER is $layer, the level routes to $max_layer"
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$supply_pin_layer ne "" && $pin_layer ne $supply_pin_layer} {
          fail "supply pin [$bterm getName] on $pin_layer, expected $supply_pin_layer"
        }
      } elseif {[[$box getTechLayer] getRoutingLevel] > [[[$block getTech] findLayer $max_layer] getRoutingLevel]} {
        fail "pin [$bterm getName] on $pin_layer, above $max_layer"
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Utilization: cells, taps and macros over the core
# ---------------------------------------------------------------------------

set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {$target_utilization eq ""} {
  pass "utilization [format %.1f $utilization]% (no target at this level)"
} elseif {abs($utilization - $target_utilization) <= 2.0} {
  pass "utilization [format %.1f $utilization]%, target $target_utilization%"
} else {
  fail "utilization [format %.1f $utilization]%, target $target_utilization% within 2 points"
}

# ---------------------------------------------------------------------------
# Partition: delay SRAM, keep-out, pins
# ---------------------------------------------------------------------------

if {$level eq "pimc_branch"} {
  set srams [insts_of fakeram_256x128]
  if {[llength $srams] != 1} {
    fail "[llength $srams] fakeram_256x128 instances, expected 1"
  }
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$sram getOrient] ne "R0"} {
      fail "[$sram getName] is [$sram getOrient], expected R0 (upright, pins facing west)"
    } elseif {[$sram getPlacementStatus] ni {FIRM LOCKED}} {
      fail "[$sram getName] is [$sram getPlacementStatus], expected FIRM"
    } elseif {[$core yMax] - [$box yMax] > 0.1 * $dbu || [$box yMax] > [$core yMax]} {
      fail "[$sram getName] top at [um [$box yMax]], core top at [um [$core yMax]]"
    } elseif {[$core xMax] - [$box xMax] > 0.1 * $dbu || [$box xMax] > [$core xMax]} {
      fail "[$sram getName] east edge at [um [$box xMax]], core edge at [um [$core xMax]]"
    } else {
      pass "[$sram getName] R0 in the north-east corner at [um [$box xMin]] [um [$box yMin]]"
    }

    # Keep-out: no row and no cell within the halo
    set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
    set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
    set keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                       [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    set intruders 0
    foreach row [$block getRows] {
      if {[inside_keep_out [$row getBBox] $keep_out]} {
        incr intruders
      }
    }
    set judged "rows or cells"
    if {$stage eq "global_place"} {
      set judged "rows"
      puts "note  cells in the keep-out are judged on the floorplan and legalized databases"
    } else {
      foreach inst [$block getInsts] {
        if {$inst ne $sram && [$inst isPlaced] && [inside_keep_out [$inst getBBox] $keep_out]} {
          incr intruders
        }
      }
    }
    if {$intruders} {
      fail "$intruders $judged inside the [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um keep-out"
    } else {
      pass "keep-out of [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um around [$sram getName] holds no $judged"
    }

    # Pins reached by M4 wires from the west: every pin centre on an M4 track
    set grid   [$block findTrackGrid [[$block getTech] findLayer M4]]
    set tracks [$grid getGridY]
    set first  [lindex $tracks 0]
    set step   [expr {[lindex $tracks 1] - $first}]
    set off    0
    foreach iterm [$sram getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
        if {($y - $first) % $step != 0} {
          incr off
        }
      }
    }
    if {$off} {
      fail "$off pins of [$sram getName] are off the M4 tracks"
    } else {
      pass "every pin of [$sram getName] on an M4 track"
    }
  }

  # Signal pins: west edge, M4, grouped north to south with clk at mid-height
  set groups {bcast {bcast_in*} cfg {cfg_*} rx {rx_*} clk {clk} scan {rst_n scan_* test_mode}}
  set ranges {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name  [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      fail "pin $name is not placed"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[$box xMin] != [$die xMin] || [[$box getTechLayer] getName] ne "M4"} {
      fail "pin $name is not on the west edge on M4"
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set group ""
    foreach {candidate patterns} $groups {
      foreach pattern $patterns {
        if {$group eq "" && [string match $pattern $name]} {
          set group $candidate
        }
      }
    }
    if {![dict exists $ranges $group]} {
      dict set ranges $group [list $y $y]
    }
    lassign [dict get $ranges $group] low high
    dict set ranges $group [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
  }
  set previous_low [$die yMax]
  set order_ok 1
  foreach {group patterns} $groups {
    if {![dict exists $ranges $group]} {
      fail "no pin of group $group"
      set order_ok 0
      continue
    }
    lassign [dict get $ranges $group] low high
    if {$high >= $previous_low} {
      fail "pin group $group reaches above the group before it"
      set order_ok 0
    }
    set previous_low $low
  }
  if {$order_ok} {
    pass "pin groups run bcast, cfg, rx, clk, scan from north to south"
  }
  lassign [dict get $ranges clk] clk_y
  if {abs($clk_y - ([$die yMin] + [$die yMax]) / 2) > 1.0 * $dbu} {
    fail "clk at [um $clk_y], not at mid-height"
  } else {
    pass "clk at mid-height ([um $clk_y] um)"
  }
}

# ---------------------------------------------------------------------------
# Top: partitions, mirroring, channels
# ---------------------------------------------------------------------------

if {$level eq "pimc_top"} {
  set partitions [insts_of pimc_branch]
  if {[llength $partitions] != 8} {
    fail "[llength $partitions] pimc_branch instances, expected 8"
  }
  set by_name {}
  foreach inst $partitions {
    dict set by_name [$inst getName] $inst
  }
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  for {set branch 0} {$branch < 8} {incr branch} {
    set name "u_branch$branch"
    if {![dict exists $by_name $name]} {
      fail "no partition $name"
      continue
    }
    set inst   [dict get $by_name $name]
    set box    [$inst getBBox]
    set west   [expr {$branch % 2 == 0}]
    set orient [expr {$west ? "MY" : "R0"}]
    if {[$inst getOrient] ne $orient} {
      fail "$name is [$inst getOrient], expected $orient"
    }
    if {$west != ([$box xMax] <= $centre_x)} {
      fail "$name is in the wrong column"
    }
    set row [expr {$branch / 2}]
    set rank 0
    foreach other $partitions {
      if {[[$other getBBox] yMin] > [$box yMin] && (([[$other getBBox] xMax] <= $centre_x) == $west)} {
        incr rank
      }
    }
    if {$rank != $row} {
      fail "$name is in row $rank counted from the north, expected $row"
    }
  }
  pass "partition orientations and rows checked"

  # Plain channels: the gaps between partition rows, measured, and the
  # channel from each column to the spine, as the floorplan sets it. The
  # spine itself holds logic and is no plain channel.
  set widest_gap 0
  foreach inst $partitions {
    set box [$inst getBBox]
    foreach other $partitions {
      set obox [$other getBBox]
      if {$other eq $inst || [$obox xMin] >= [$box xMax] || [$obox xMax] <= [$box xMin]} {
        continue
      }
      set gap [expr {[$obox yMin] - [$box yMax]}]
      if {$gap < 0} {
        continue
      }
      set below 1
      foreach third $partitions {
        set tbox [$third getBBox]
        if {$third ne $inst && $third ne $other && [$tbox xMin] < [$box xMax] && [$tbox xMax] > [$box xMin] \
              && [$tbox yMin] >= [$box yMax] && [$tbox yMax] <= [$obox yMin]} {
          set below 0
        }
      }
      if {$below} {
        set widest_gap [expr {max($widest_gap, $gap)}]
        if {$gap > 10.0 * $dbu} {
          fail "[$inst getName] and [$other getName] stand [um $gap] um apart, over 10 um"
        }
      }
    }
  }
  set channel [setting TOP_CHANNEL]
  if {$channel eq "" || ![string is double $channel] || $channel > 10.0} {
    fail "TOP_CHANNEL is '$channel', a plain channel of at most 10 um is planned"
  } else {
    pass "plain channels: rows [um $widest_gap] um apart, columns $channel um from the spine"
  }

  # Ports on their edges (specification 8.2): the CFR-to-DPD bus over the
  # spine, each branch's RX bits (33b to 33b+32) over its own column, the
  # rest on the west edge and nothing on the east edge
  set west_x1 [$die xMin]
  set east_x0 [$die xMax]
  foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box xMax] <= $centre_x} {
      set west_x1 [expr {max($west_x1, [$box xMax])}]
    } else {
      set east_x0 [expr {min($east_x0, [$box xMin])}]
    }
  }
  set misplaced 0
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name  [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      fail "port $name is not placed"
      incr misplaced
      continue
    }
    incr ports
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMax] == [$die yMax]} {
      set edge north
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } else {
      set edge inside
    }
    set expected west
    set span {}
    if {[regexp {^cfr_dpd_(in|out)\[} $name -> dir]} {
      set expected [expr {$dir eq "in" ? "north" : "south"}]
      set span [list $west_x1 $east_x0 "over the spine"]
    } elseif {[regexp {^rx_(in|out)\[(\d+)\]} $name -> dir bit]} {
      set expected [expr {$dir eq "out" ? "north" : "south"}]
      set branch [expr {$bit / 33}]
      if {$branch % 2 == 0} {
        set span [list [$die xMin] $west_x1 "over the west column (u_branch$branch)"]
      } else {
        set span [list $east_x0 [$die xMax] "over the east column (u_branch$branch)"]
      }
    }
    if {$edge ne $expected} {
      fail "port $name on the $edge edge, expected $expected"
      incr misplaced
    } elseif {[llength $span] && ($x < [lindex $span 0] || $x > [lindex $span 1])} {
      fail "port $name at x [um $x], not [lindex $span 2]"
      incr misplaced
    }
  }
  if {!$misplaced} {
    pass "$ports ports on their edges, CFR-to-DPD over the spine, RX over each branch's column"
  }
}

# ---------------------------------------------------------------------------
# Scan chains, once stitched
# ---------------------------------------------------------------------------

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}

# Scan inputs and scan outputs behind a net, through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set mterm [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {$mterm eq "SI"} {
        lappend found $inst
      }
    } elseif {[llength [$inst getITerms]] <= 4 && [$inst findITerm Y] ne "NULL" && $mterm eq "A"} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# Clock port behind a net, through buffers, inverters and clock gates
proc clock_root {net} {
  if {[info exists ::clock_roots($net)]} {
    return $::clock_roots($net)
  }
  set ::clock_roots($net) "a loop"
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$root eq "" && $driver eq ""} {
    set root "no driver"
  } elseif {$root eq ""} {
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      set next [$inst findITerm A]
      if {[llength [$inst getITerms]] > 4} {
        set next NULL
      }
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      set root [$inst getName]
    } else {
      set root [clock_root [$next getNet]]
    }
  }
  set ::clock_roots($net) $root
  return $root
}

if {![llength $scan_flops]} {
  fail "no SDFH scan flops"
} elseif {$stitched == 0 && $stage eq "floorplan"} {
  puts "note  [llength $scan_flops] scan flops, chains not stitched yet"
} elseif {$stitched == 0} {
  fail "[llength $scan_flops] scan flops and no chain stitched"
} else {
  set on_chain 0
  foreach {clock first count} $chains {
    set lengths {}
    set mixed   0
    for {set chain $first} {$chain < $first + $count} {incr chain} {
      set port [$block findBTerm "scan_in\[$chain\]"]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing or open"
        continue
      }
      set length 0
      set foreign 0
      set loads  [scan_loads [$port getNet]]
      while {[llength $loads] == 1 && [string match *_p_odb__dbInst [lindex $loads 0]]} {
        set flop [lindex $loads 0]
        incr length
        set clock_net [[$flop findITerm CLK] getNet]
        set root [expr {$clock_net eq "NULL" ? "no clock" : [clock_root $clock_net]}]
        if {$root ne $clock} {
          if {!$foreign} {
            fail "chain $chain holds [$flop getName], clocked from $root, not $clock"
          }
          incr foreign
        }
        set loads [scan_loads [[$flop findITerm QN] getNet]]
        if {$length > [llength $scan_flops]} {
          break
        }
      }
      set end [lindex $loads 0]
      if {[llength $loads] != 1 || ![string match *_p_odb__dbBTerm $end] || [$end getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain from scan_in\[$chain\] does not end alone on scan_out\[$chain\]"
      }
      if {$foreign > 1} {
        fail "chain $chain holds $foreign flops not clocked from $clock"
      }
      incr mixed $foreign
      lappend lengths $length
      incr on_chain $length
    }
    if {[llength $lengths]} {
      set shortest [tcl::mathfunc::min {*}$lengths]
      set longest  [tcl::mathfunc::max {*}$lengths]
      if {$longest - $shortest > 1} {
        fail "$clock chains $lengths differ by more than one flop"
      } else {
        pass "$count $clock chains of $shortest to $longest flops"
      }
      if {!$mixed} {
        pass "every flop on the $clock chains is clocked from $clock"
      }
    }
  }
  if {$on_chain != [llength $scan_flops]} {
    fail "$on_chain flops on chains, [llength $scan_flops] scan flops in the design"
  } else {
    pass "every scan flop is on exactly one chain"
  }
}

if {$failed} {
  puts "check_floorplan: $level FAILED"
  exit 1
}
puts "check_floorplan: $level passed"
