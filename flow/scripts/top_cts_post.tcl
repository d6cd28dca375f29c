# ---------------------------------------------------------------------------
# top_cts_post.tcl  Gates and macros onto the tree by arrival, repair
# ---------------------------------------------------------------------------

# ORFS sources hooks inside a procedure, so the procedures below share
# these as globals
global block dbu
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Constraints against the built tree
# ---------------------------------------------------------------------------

# The port budgets count from the tree's mean arrival (at_mean_arrival)
set ::clock_tree_built 1
set here [pwd]
cd $::env(PIMC_ROOT)
read_sdc $::env(PIMC_FLOW_SDC)
cd $here
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# The weakest gate drove the wire to its subtree's first buffer in up to
# 99 ps at FF, which set the skew of scan shift paths between banks of the
# tracker (hold misses of 120 ps that repair could not mend). Every gate
# takes the stronger master before the arrivals are measured.
set strong_gate [[ord::get_db] findMaster $::env(TOP_STRONG_GATE)]
if {$strong_gate eq "NULL"} {
  error "top_cts_post: no master $::env(TOP_STRONG_GATE)"
}
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $strong_gate} {
    $inst swapMaster $strong_gate
    incr swapped
  }
}
puts "top_cts_post: $swapped clock gates now [$strong_gate getName]"
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# Clock arrival at a pin at the slow corner in ps, midway between early and
# late, from the same measure that the SDC's port budgets use
proc arrival_at {pin_name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [expr {[dict get $times clk slow] * 1e12}]
}

# Clock gate that drives a register's clock pin through buffers, or empty
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clkgroup_* [$inst getName]]} {
      return $inst
    }
    if {![string match *BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Register latencies of clk at the slow corner, grouped by clock gate
proc register_arrivals {} {
  set groups {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {![dict exists $corners slow]} continue
    set gate [gate_of [sta::sta_to_db_pin $pin]]
    dict lappend groups [expr {$gate eq "" ? "free" : [$gate getName]}] [expr {[dict get $corners slow] * 1e12}]
  }
  return $groups
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc report_arrivals {title} {
  global block
  set groups [register_arrivals]
  set gated {}
  set worst_gate 0
  dict for {gate times} $groups {
    if {$gate eq "free"} continue
    lappend gated {*}$times
    set worst_gate [expr {max($worst_gate, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times])}]
  }
  set free [dict get $groups free]
  puts "Clock arrival at SS, $title (ps):"
  foreach {name times} [list "free registers" $free "gated registers" $gated] {
    puts [format "  %-16s %5d  %6.1f to %6.1f, mean %6.1f" $name [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
  }
  puts [format "  widest spread behind one of %d gates: %.1f" [expr {[dict size $groups] - 1}] $worst_gate]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pimc_branch"} continue
    set arrival [arrival_at "[$inst getName]/clk"]
    if {$arrival ne ""} {
      puts [format "  %-16s clk pin %6.1f, its registers at %6.1f" [$inst getName] $arrival \
        [expr {$arrival + $::env(PARTITION_INSERTION)}]]
    }
  }
  return [mean $free]
}

# ---------------------------------------------------------------------------
# Tree nets
# ---------------------------------------------------------------------------

# Nets of the tree below the clk port, through buffers only, each with the
# arrival at its driver and the locations of its pins
proc tree_nets {root} {
  set found   {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set points {}
    set arrival ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      lappend points [list $x $y]
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set arrival [arrival_at "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {[string match *BUF* [[$inst getMaster] getName]] && ![regexp {^(clkgroup_|clktrunk_|clkbuf_u_|clkhang_)} [$inst getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
    if {$arrival ne ""} {
      lappend found [list $net $arrival $points]
    }
  }
  return $found
}

# A clock pin moves to the tree net whose arrival is nearest its target,
# each um of distance to the net's nearest pin counting as a 0.5 ps miss
proc hang_at {iterm target nets {weight 0.5}} {
  set best [best_net $iterm $target $nets $weight]
  lassign $best net arrival distance nearest
  set ::hang_point $nearest
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  return [format "%s/%s on %s, %.1f ps for %.1f, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$net getName] $arrival $target $distance]
}

# The tree net that hang_at would take: net, arrival, distance in um and
# the nearest pin's location
proc best_net {iterm target nets {weight 0.5}} {
  global dbu
  lassign [$iterm getAvgXY] ok x y
  set best ""
  set best_cost 1e30
  foreach entry $nets {
    lassign $entry net arrival points
    set distance 1e30
    set nearest {}
    foreach point $points {
      lassign $point px py
      set d [expr {abs($px - $x) + abs($py - $y)}]
      if {$d < $distance} {
        set distance $d
        set nearest $point
      }
    }
    set distance [expr {$distance / double($dbu)}]
    set cost [expr {abs($arrival - $target) + $weight * $distance}]
    if {$cost < $best_cost} {
      set best [list $net $arrival $distance $nearest]
      set best_cost $cost
    }
  }
  return $best
}

# ---------------------------------------------------------------------------
# Gates, SRAMs and partitions onto the tree
# ---------------------------------------------------------------------------

# The free registers' mean arrival is the target. Each clock gate moves up
# the tree by its own delay to its registers, each partition by its
# insertion delay, and each SRAM goes where a register would be. Strip
# groups and partitions are reached through trunks (below).
global nets clock_buffer trunk_buffer trunk_parts groups
set free_mean   [report_arrivals "as built"]
set nets        [tree_nets [$block findNet clk]]
set trunk_parts [dict create]

# Each strip group's subtree is measured on its own clock, which then goes
# (top_cts_pre.tcl). Hung on the root net for the measure instead, the
# groups' wires made every register 57 ps later than without them.
set moves  {}
set trunks {}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach group $::pimc_clock_groups {
  set times {}
  dict for {pin corners} [dict get $latencies $group] {
    if {[dict exists $corners slow]} {
      lappend times [expr {[dict get $corners slow] * 1e12}]
    }
  }
  delete_clock [get_clocks $group]
  puts [format "top_cts_post: %s subtree %.1f ps to %d clock pins" $group [mean $times] [llength $times]]
  lappend trunks [list [string range $group 9 end] [$block findInst $group] \
    [expr {$free_mean - [mean $times] - $::env(TOP_CLOCK_BUFFER_DELAY)}]]
}

set groups [register_arrivals]
dict for {gate times} $groups {
  if {$gate eq "free"} continue
  set gate_inst [$block findInst $gate]
  set iterm [$gate_inst findITerm CLK]
  set delay [expr {[mean $times] - [arrival_at "$gate/CLK"]}]
  lappend moves [list $iterm [expr {$free_mean - $delay}]]
}
# An SRAM's clock pins, hung on a tree leaf beside a register bank, left
# that leaf at 82.8 ps of slew at TT against 60 (run top_eco). Each SRAM
# therefore gets a clock buffer of its own beside its pins, whose input
# goes where a register would be.
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
# Trunk buffers: with the same trunk to u_branch7 (five stages), BUFx12f
# put the partition's clk pin 35.5 ps earlier than BUFx12, BUFx16f 20.2 ps
# earlier and BUFx24 8.2 ps later (placement parasitics, run top_pins_grt's
# tree database)
set trunk_buffer [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
if {$trunk_buffer eq "NULL"} {
  error "top_cts_post: no master $::env(TOP_TRUNK_BUFFER)"
}
set core         [$block getCoreArea]
set sram_pins    [dict create]
foreach entry $::pimc_sram_clocks {
  lassign $entry inst_name pin_name
  dict lappend sram_pins $inst_name $pin_name
}
dict for {inst_name pin_names} $sram_pins {
  set sram  [$block findInst $inst_name]
  lassign [[$sram findITerm [lindex $pin_names 0]] getAvgXY] ok pin_x pin_y
  set box    [$sram getBBox]
  set offset [expr {round(($::env(TOP_MACRO_HALO) + 1.0) * $dbu)}]
  set x [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? [$box xMin] - $offset - [$clock_buffer getWidth] : [$box xMax] + $offset}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$clock_buffer getWidth])}]

  set buffer [odb::dbInst_create $block $clock_buffer "clkbuf_${inst_name}"]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  set net [odb::dbNet_create $block "clknet_${inst_name}"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$sram findITerm $pin_name] connect $net
  }
  lappend moves [list [$buffer findITerm A] [expr {$free_mean - $::env(TOP_CLOCK_BUFFER_DELAY)}]]
}

# A partition's clk pin takes 10.8 fF, and four of them on one high net
# with up to 166 um of wire each made that net 290 ps late. Each partition
# therefore gets a clock buffer of its own beside its pin.
foreach entry $::pimc_partition_clocks {
  lassign $entry inst_name pin_name
  set partition [$block findInst $inst_name]
  set pin       [$partition findITerm $pin_name]
  lassign [$pin getAvgXY] ok pin_x pin_y
  set box    [$partition getBBox]
  set offset [expr {round(($::env(TOP_MACRO_HALO) + 1.0) * $dbu)}]
  set x [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? [$box xMin] - $offset - [$clock_buffer getWidth] : [$box xMax] + $offset}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$clock_buffer getWidth])}]

  set buffer [odb::dbInst_create $block $trunk_buffer "clkbuf_${inst_name}"]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  set net [odb::dbNet_create $block "clknet_${inst_name}"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend trunks [list $inst_name $buffer [expr {$free_mean - $::env(PARTITION_INSERTION) - $::env(TOP_CLOCK_BUFFER_DELAY)}]]
}
# ---------------------------------------------------------------------------
# Trunks
# ---------------------------------------------------------------------------

# Hung straight on an early tree net, four partitions' buffers put up to
# 164 um of wire each on two root nets, which made those nets and every
# partition on them 90 to 190 ps late. Trunks were then taken from the tree
# net whose arrival suited each target, but every trunk loaded a net of the
# register tree: each round of rebuilding moved the free registers' mean
# and the arrivals at the other trunks' nets by 10 to 80 ps, and the rounds
# did not settle (run top_pins_grt, and a trial on its placement with
# faster trunks, whose worst miss went from 130 to 85 ps in two rounds).
#
# Every trunk now starts at the root buffer's input net, where the clock
# arrives before the register tree, so that a trunk's load moves the tree
# and the trunks alike. A trunk is a chain of TOP_TRUNK_BUFFER along its
# L-shaped route, first along y (the spine and the channels) and then
# along x (the strips), to the driven buffer, evenly spaced. Its delay is
# set by the number of repeaters: at least as many as make its segments
# nearest TOP_TRUNK_SPACING um, more where the target lies later.
global trunk_source source_x source_y
set root_input   [[$block findInst clkroot_spine] findITerm A]
set trunk_source [$root_input getNet]
lassign [$root_input getAvgXY] ok source_x source_y

proc trunk_length {driven} {
  global source_x source_y
  lassign [$driven getLocation] bx by
  return [expr {abs($bx - $source_x) + abs($by - $source_y)}]
}

proc fewest_repeaters {driven} {
  global dbu
  return [expr {max(0, int(round([trunk_length $driven] / double($::env(TOP_TRUNK_SPACING) * $dbu))) - 1)}]
}

proc place_buffer {inst x y} {
  global block
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Trunk of one partition or group with the given number of repeaters,
# rebuilt from scratch on each call
proc build_trunk {name driven count} {
  global block trunk_buffer trunk_parts trunk_source source_x source_y
  if {[dict exists $trunk_parts $name]} {
    lassign [dict get $trunk_parts $name] old_insts old_nets
    foreach inst $old_insts {
      odb::dbInst_destroy $inst
    }
    foreach net $old_nets {
      odb::dbNet_destroy $net
    }
  }
  set input [$driven findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  lassign [$driven getLocation] bx by
  set tx $source_x
  set ty $source_y
  set trunk [odb::dbInst_create $block $trunk_buffer "clktrunk_${name}"]
  $trunk setSourceType TIMING
  place_buffer $trunk $tx $ty
  [$trunk findITerm A] connect $trunk_source
  set trunk_net [odb::dbNet_create $block "clktrunk_${name}_net"]
  $trunk_net setSigType CLOCK
  [$trunk findITerm Y] connect $trunk_net
  set parts_insts [list $trunk]
  set parts_nets  [list $trunk_net]

  set length [trunk_length $driven]
  set step   [expr {$length / double($count + 1)}]
  set dy     [expr {abs($by - $ty)}]
  set driver_net $trunk_net
  for {set k 1} {$k <= $count} {incr k} {
    set walked [expr {$k * $step}]
    if {$walked <= $dy} {
      set rx $tx
      set ry [expr {$ty + ($by > $ty ? 1 : -1) * $walked}]
    } else {
      set rx [expr {$tx + ($bx > $tx ? 1 : -1) * ($walked - $dy)}]
      set ry $by
    }
    set repeater [odb::dbInst_create $block $trunk_buffer "clktrunk_${name}_$k"]
    $repeater setSourceType TIMING
    place_buffer $repeater $rx $ry
    set next [odb::dbNet_create $block "clktrunk_${name}_${k}_net"]
    $next setSigType CLOCK
    [$repeater findITerm A] connect $driver_net
    [$repeater findITerm Y] connect $next
    lappend parts_insts $repeater
    lappend parts_nets $next
    set driver_net $next
  }
  $input connect $driver_net
  dict set trunk_parts $name [list $parts_insts $parts_nets]
}

# First build: the repeaters that the model's delay (TOP_TRUNK_DELAY a
# stage and TOP_TRUNK_PS_PER_UM of wire) asks for, at least the fewest
estimate_parasitics -placement
set source_arrival [arrival_at "clkroot_spine/A"]
set counts {}
foreach entry $trunks {
  lassign $entry name driven target
  set um    [expr {[trunk_length $driven] / double($dbu)}]
  set stages [expr {int(round(($target - $source_arrival - $::env(TOP_TRUNK_PS_PER_UM) * $um) / $::env(TOP_TRUNK_DELAY)))}]
  set count [expr {max([fewest_repeaters $driven], $stages - 1)}]
  dict set counts $name $count
  build_trunk $name $driven $count
  puts [format "top_cts_post: clktrunk_%s from %.1f ps, %.1f um for %.1f, %d repeaters" \
    $name $source_arrival $um $target $count]
}

# A trunk whose registers miss the free registers' mean by more than
# TOP_TRUNK_TOLERANCE ps is built again, up to TOP_TRUNK_ROUNDS times, with
# its repeater count moved by the miss over the delay per stage that it
# showed. Each trunk ends as its best build.
proc trunk_miss {name free_mean} {
  global groups
  if {[dict exists $groups "clkgroup_$name"]} {
    return [expr {[mean [dict get $groups "clkgroup_$name"]] - $free_mean}]
  }
  return [expr {[arrival_at "$name/clk"] + $::env(PARTITION_INSERTION) - $free_mean}]
}

set best_build {}
for {set round 1} {$round <= $::env(TOP_TRUNK_ROUNDS) + 1} {incr round} {
  estimate_parasitics -placement
  set groups [register_arrivals]
  set free_now [mean [dict get $groups free]]
  set source_arrival [arrival_at "clkroot_spine/A"]
  set rebuilt 0
  set worst 0.0
  foreach entry $trunks {
    lassign $entry name driven target
    set count   [dict get $counts $name]
    set miss    [trunk_miss $name $free_now]
    set reached [arrival_at "[$driven getName]/A"]
    set worst   [expr {max($worst, abs($miss))}]
    if {![dict exists $best_build $name] || abs($miss) < [lindex [dict get $best_build $name] 0]} {
      dict set best_build $name [list [expr {abs($miss)}] $count]
    }
    set stage [expr {($reached - $source_arrival) / double($count + 1)}]
    puts [format "top_cts_post: round %d, %s input at %.1f ps (%d repeaters, %.1f ps a stage), %+.1f ps from the free registers' mean %.1f" \
      $round [$driven getName] $reached $count $stage $miss $free_now]
    if {abs($miss) <= $::env(TOP_TRUNK_TOLERANCE) || $round > $::env(TOP_TRUNK_ROUNDS)} continue
    # A stage added on a trunk shortens every segment, so it adds less than
    # the trunk's mean stage: 18 to 25 ps against 25 to 33 in a trial
    set added [expr {$miss < 0 ? min($stage, $::env(TOP_TRUNK_DELAY)) : $stage}]
    set next [expr {max([fewest_repeaters $driven], $count - int(round($miss / $added)))}]
    if {$next == $count} continue
    dict set counts $name $next
    build_trunk $name $driven $next
    incr rebuilt
  }
  puts [format "top_cts_post: round %d, worst trunk miss %.1f ps, %d trunks built again" $round $worst $rebuilt]
  if {$rebuilt == 0} break
}

# Trunks whose last build was not their best go back to the best one
set restored 0
foreach entry $trunks {
  lassign $entry name driven target
  lassign [dict get $best_build $name] best_miss best_count
  if {$best_count == [dict get $counts $name]} continue
  dict set counts $name $best_count
  build_trunk $name $driven $best_count
  incr restored
}
puts "top_cts_post: $restored trunks back to their best build"
dict for {name count} $counts {
  puts "top_cts_post: clktrunk_$name has $count repeaters"
}

# Gates and SRAM clock pins last, on the arrivals with the trunks in place,
# their targets moved with the free registers' mean
estimate_parasitics -placement
set nets [tree_nets [$block findNet clk]]
set shift [expr {[mean [dict get [register_arrivals] free]] - $free_mean}]

# Hung straight on the tree, 15 of the tracker's clock gates took one net
# that also clocks free registers (clknet_4_12_0_clk_spine_regs, then 19
# pins, 43.5 fF, 81 ps of slew), and 38 another: the registers behind
# those nets came up to 90 ps late, and the tracker's multiply-accumulate
# missed setup by 35 ps at global routing (run top_pins_grt). Pins that
# choose the same net are now taken in groups of at most TOP_HANG_GROUP_MAX
# along x, and a group of TOP_HANG_GROUP or more hangs behind a clock
# buffer of its own at its centre, whose input goes to the tree net for
# the group's mean target less the buffer's delay.
set chosen [dict create]
foreach move $moves {
  lassign $move iterm target
  set target [expr {$target + $shift}]
  set net [lindex [best_net $iterm $target $nets] 0]
  lassign [$iterm getAvgXY] ok x y
  dict lappend chosen [$net getName] [list $iterm $target $x $y]
}
set hang_count 0
dict for {net_name pins} $chosen {
  set pins [lsort -real -index 2 $pins]
  set groups_of [expr {int(ceil([llength $pins] / double($::env(TOP_HANG_GROUP_MAX))))}]
  set size [expr {int(ceil([llength $pins] / double($groups_of)))}]
  for {set first 0} {$first < [llength $pins]} {incr first $size} {
    set group [lrange $pins $first [expr {$first + $size - 1}]]
    if {[llength $group] < $::env(TOP_HANG_GROUP)} {
      foreach pin $group {
        lassign $pin iterm target
        puts "top_cts_post: [hang_at $iterm $target $nets]"
      }
      continue
    }
    set xs {}; set ys {}; set targets {}
    foreach pin $group {
      lassign $pin iterm target x y
      lappend xs $x; lappend ys $y; lappend targets $target
    }
    set buffer [odb::dbInst_create $block $clock_buffer "clkhang_$hang_count"]
    $buffer setSourceType TIMING
    place_buffer $buffer [mean $xs] [mean $ys]
    set net [odb::dbNet_create $block "clkhang_${hang_count}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $group {
      set iterm [lindex $pin 0]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    puts [format "top_cts_post: clkhang_%d drives %d clock pins that chose %s, targets %.1f to %.1f" \
      $hang_count [llength $group] $net_name [tcl::mathfunc::min {*}$targets] [tcl::mathfunc::max {*}$targets]]
    puts "top_cts_post: [hang_at [$buffer findITerm A] [expr {[mean $targets] - $::env(TOP_CLOCK_BUFFER_DELAY)}] $nets]"
    incr hang_count
  }
}
puts "top_cts_post: $hang_count clock buffers for groups of hung pins"

estimate_parasitics -placement
report_arrivals "gates and macros moved"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Macro input nets that placement's repair left as daisy chains
source [file join [file dirname [info script]] top_macro_nets.tcl]
estimate_parasitics -placement

# Setup repair is bounded, since it stalled after 84 iterations on
# multiplier depth. Hold repair runs to its end whatever the bound.
# The first pass can spend its bound on the station and through-bus paths
# between the trunks and the spine's tree: in the run of record it went from
# -94.6 ps (TNS -56.8 ns) to -67.6 ps with 67 multiplier endpoints left, and a
# second pass of the same bound closed them on that database.
repair_timing_helper -setup -max_iterations $::env(TOP_REPAIR_ITERATIONS)
repair_timing_helper -setup -max_iterations $::env(TOP_REPAIR_ITERATIONS)
repair_timing_helper -hold -max_iterations $::env(TOP_REPAIR_ITERATIONS)
# One pass visits each endpoint once: with 7,066 endpoints short it ended
# at -27.5 ps (TNS -2,038 ps) while its own TNS was still falling (RSZ-0064)
repair_timing_helper -hold -max_iterations $::env(TOP_REPAIR_ITERATIONS)
source [file join [file dirname [info script]] top_off_macros.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
