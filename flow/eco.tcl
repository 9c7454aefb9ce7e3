# Functional ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
source $::env(ECO_SETTINGS)
read_db $::env(START_DB)
set_wire_values
set ::clock_tree_built 1
read_modes
define_corner_scenes
propagate_clocks
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# odb keeps the brackets of flattened names escaped
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Start incremental global routing before the edits, so that the router tracks the nets that they touch.
set_routing_layers -signal [join $signal_layers -] -clock M6-M7
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental

# Lock every start cell for the whole stage, so that legalization and repair move only new cells,
# and give each its own status back before the database is saved.
remove_fillers
set start_cells [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set changed_nets [dict create]

# output net of a start cell, or of the inverter that rebuilt a scan flop's Q
proc start_net {reference pin} {
  set block [ord::get_db_block]
  set inst [$block findInst [odb_name $reference]]
  if {$inst eq "NULL"} {
    error "eco: $reference is not in the start layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" && $pin eq "Q"} {
    set iterm [[$block findInst [odb_name $reference]_q] findITerm Y]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $reference has no net on $pin"
  }
  return [$iterm getNet]
}

# map the plan's nets onto the start layout
set nets [dict create]
foreach leaf $eco_leaves {
  lassign $leaf net kind reference pin
  switch $kind {
    port {
      set bterm [$block findBTerm $reference]
      if {$bterm eq "NULL"} {
        error "eco: no port $reference"
      }
      # Take an input behind its port buffer, which holds the port's hold margin.
      set port_net [$bterm getNet]
      set loads [$port_net getITerms]
      if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set port_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      dict set nets $net $port_net
    }
    cell {
      dict set nets $net [start_net $reference $pin]
    }
    new {
    }
    default {
      error "eco: leaf $net of kind $kind is not handled"
    }
  }
}

# drop the detailed wires of the nets that an edit touched, so that the router wires them again
proc drop_wires {} {
  set dropped 0
  foreach name [dict keys $::changed_nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  return $dropped
}

proc eco_net {net} {
  global nets block eco_prefix
  if {![dict exists $nets $net]} {
    dict set nets $net [odb::dbNet_create $block $eco_prefix$net]
  }
  return [dict get $nets $net]
}

# add the new registers as scan flops
set new_flops {}
foreach register $eco_registers_added {
  lassign $register name master clock inputs outputs
  if {![regexp {^(DFF[HL]QNx[0-9])_ASAP7_75t_(.*)$} $master -> base flavour]} {
    error "eco: register $name maps to $master, which has no scan twin with QN"
  }
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$flavour] \
    [odb_name $name]]
  foreach {pin net} $inputs {
    [$flop findITerm $pin] connect [eco_net $net]
  }
  foreach {pin net} $outputs {
    [$flop findITerm $pin] connect [eco_net $net]
  }
  lappend new_flops [list $flop $clock]
}

# add the copied logic
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $eco_prefix$name]
  if {$inst eq "NULL"} {
    error "eco: cannot add $name ($master)"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend new_cells $inst
}

# move the changed registers onto their new logic
foreach register $eco_registers_changed {
  lassign $register name inputs
  set flop [$block findInst [odb_name $name]]
  foreach {pin net} $inputs {
    set iterm [$flop findITerm $pin]
    dict set changed_nets [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [eco_net $net]
  }
}
puts "eco: [llength $new_flops] registers and [llength $new_cells] cells added, [llength $eco_registers_changed] registers rewired"

# Remove the logic that drives nothing any more, in rounds, since each round frees the one before it.
set removed {}
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    set used 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set used 0
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        set used 1
        break
      }
    }
    if {!$used} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] 1
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset changed_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] cells that drove nothing removed"

# Start each new cell at the mean of the placed cells on its nets, and repeat so that the chains settle.
set new_insts [concat [lmap item $new_flops {lindex $item 0}] $new_cells]
foreach inst $new_insts {
  set location([$inst getName]) {}
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $start_cells [$neighbour getName]]} {
          lassign [$neighbour getLocation] x y
        } elseif {[info exists location([$neighbour getName])] && $location([$neighbour getName]) ne ""} {
          lassign $location([$neighbour getName]) x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      set location([$inst getName]) [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $new_insts {
  if {$location([$inst getName]) eq ""} {
    error "eco: no placed neighbour for [$inst getName]"
  }
  $inst setLocation {*}$location([$inst getName])
  $inst setPlacementStatus PLACED
}

# legalize the new cells around the locked start cells
detailed_placement

# clock port behind a clock net through buffers alone, or "" where a gate or inverter lies on the way
proc ungated_clock {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Take each new flop's scan enable from the nearest start flop of its clock.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [ungated_clock [[$inst findITerm CLK] getNet]]
  if {$port ne ""} {
    dict lappend leaves $port $inst
  }
}
proc nearest {inst candidates} {
  return [nearest_to {*}[$inst getLocation] $candidates]
}
proc nearest_to {x y candidates} {
  set best ""
  set best_distance 0
  foreach other $candidates {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
foreach item $new_flops {
  lassign $item flop clock
  if {![dict exists $leaves $clock]} {
    error "eco: no ungated start flop on $clock"
  }
  set neighbour [nearest $flop [dict get $leaves $clock]]
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  dict set changed_nets [[[$neighbour findITerm SE] getNet] getName] 1
}

# Give each group of new flops a leaf buffer of its own on the parent net of the nearest leaf buffer
# of their clock, because the start leaves are balanced and have no slew to spare. A smaller buffer
# than the leaves' loads the parent net less, which keeps the skew of the start flops.
proc split_group {flops size} {
  if {[llength $flops] <= $size} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
  set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap flop $flops {list [lindex [$flop getLocation] $index] $flop}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_group [lrange $sorted $half end] $size]]
}
set leaf_buffers [dict create]
foreach clock [dict keys $leaves] {
  foreach inst [dict get $leaves $clock] {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaf_buffers $clock [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
}
set group_index 0
foreach clock [lsort -unique [lmap item $new_flops {lindex $item 1}]] {
  set flops [lmap item [lsearch -all -inline -index 1 $new_flops $clock] {lindex $item 0}]
  foreach group [split_group $flops $eco_leaf_sinks] {
    set xs [lmap flop $group {lindex [$flop getLocation] 0}]
    set ys [lmap flop $group {lindex [$flop getLocation] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set twin [nearest_to $x $y [dict values [dict get $leaf_buffers $clock]]]
    set buffer [odb::dbInst_create $block [$db findMaster $eco_leaf_buffer] ${eco_prefix}clkbuf_${clock}_$group_index]
    set net [odb::dbNet_create $block ${eco_prefix}clknet_${clock}_$group_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$twin findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach flop $group {
      [$flop findITerm CLK] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    dict set changed_nets [[[$twin findITerm A] getNet] getName] 1
    puts "eco: [llength $group] flops on $clock under a new leaf buffer beside [$twin getName]"
    incr group_index
  }
}

# Append each clock's new flops to the ends of its chains, ahead of the buffer on each scan_out port,
# since chains pass through remapped logic and only their ends are known. Each flop goes to the
# shortest chain, the nearest end among equals, so that the chains stay within one flop of each other.
set chains {}
set report [open $::env(START_CHAINS)]
gets $report header
while {[gets $report line] >= 0} {
  lappend chains $line
}
close $report
set grown [dict create]
foreach clock [lsort -unique [lmap item $new_flops {lindex $item 1}]] {
  set flops [lmap item [lsearch -all -inline -index 1 $new_flops $clock] {lindex $item 0}]
  set lengths [dict create]
  set ends [dict create]
  foreach line $chains {
    lassign $line index chain_clock length first last
    if {$chain_clock eq $clock} {
      dict set lengths $index $length
      dict set ends $index [$block findInst $last]
    }
  }
  if {[dict size $lengths] == 0} {
    error "eco: no chain on $clock"
  }
  set assigned [dict create]
  foreach flop $flops {
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    set best ""
    foreach index [dict keys $lengths] {
      if {[dict get $lengths $index] == $shortest} {
        lassign [[dict get $ends $index] getLocation] ex ey
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($ex - $fx) + abs($ey - $fy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
    }
    dict lappend assigned $best $flop
    dict incr lengths $best
  }

  foreach index [dict keys $assigned] {
    # order the chain's new flops by nearest neighbour from its last flop
    set pending [dict get $assigned $index]
    set ordered {}
    set current [dict get $ends $index]
    while {[llength $pending] > 0} {
      set next [nearest $current $pending]
      lappend ordered $next
      set pending [lsearch -all -inline -not -exact $pending $next]
      set current $next
    }
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set buffer ""
    foreach load [$port_net getITerms] {
      if {[$load isOutputSignal]} {
        set buffer [$load getInst]
      }
    }
    if {$buffer eq "" || [$buffer findITerm A] eq "NULL"} {
      error "eco: scan_out\[$index\] is not driven by a buffer"
    }
    set iterm [$buffer findITerm A]
    set net [$iterm getNet]
    $iterm disconnect
    dict set changed_nets [$net getName] 1
    foreach flop $ordered {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $eco_prefix[$flop getName]_scan]
        $output connect $net
      }
    }
    $iterm connect $net
    dict set changed_nets [$net getName] 1
    dict set grown $index [list [llength $ordered] [[lindex $ordered end] getName]]
    puts "eco: [llength $ordered] flops on $clock appended to chain $index"
  }
}
set chain_report [open $results/reports/scan_chains.txt w]
puts $chain_report $header
foreach line $chains {
  lassign $line index clock length first
  if {[dict exists $grown $index]} {
    lassign [dict get $grown $index] count last
    set line [join [list $index $clock [expr {$length + $count}] [lindex [split $line] 3] $last]]
  }
  puts $chain_report $line
}
close $chain_report

# save the edited database
write_db $results/eco_edit.odb

# route the new and changed nets globally
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set changed_nets [[$iterm getNet] getName] 1
    }
  }
}
puts "eco: wires of [drop_wires] nets dropped"
global_route -end_incremental
estimate_parasitics -global_routing
report_stage eco_edit

# Repair the new logic with the start cells untouched, and legalize the buffers it adds.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design -case_ports -slew_margin 25
read_modes
propagate_clocks
repair_timing -setup -setup_margin 10
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
repair_port_hold
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Give area back to the utilization band by swapping cells with setup slack to a smaller size of
# the same function and flavour, in place. The repair's own power recovery finds nothing more on
# this database, since the tree stage already took what its estimates allowed.
set square [expr {double($dbu) ** 2}]
set areas [dict create]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    dict set areas [$master getName] [expr {[$master getWidth] * [$master getHeight] / $square}]
  }
}
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set fixed_area [expr {$fixed_area + [dict get $areas [$master getName]]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $square}]
lassign [cell_summary] cells cell_area
set needed [expr {$cell_area + $fixed_area - $eco_utilization * $core_area}]
puts [format "eco: utilization %.2f%%, %.1f um2 to give back for %.2f%%" \
  [expr {100.0 * ($cell_area + $fixed_area) / $core_area}] $needed [expr {100.0 * $eco_utilization}]]

# Keep the scan enable and test mode trees as they are, because the case analysis holds them
# constant, so that their slack says nothing, while sign-off holds them to the slew limit.
set test_trees [dict create]
set tree_nets [list [[$block findBTerm scan_en] getNet] [[$block findBTerm test_mode] getNet]]
while {[llength $tree_nets] > 0} {
  set next {}
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] &&
          ![dict exists $test_trees [$inst getName]]} {
        dict set test_trees [$inst getName] 1
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set tree_nets $next
}

# candidates: logic and buffers off the clock tree and the test trees
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isSequential] || [$master getType] ne "CORE" || [dict exists $test_trees [$inst getName]] ||
      ![regexp {^([A-Z0-9]+)x[0-9p]+f?_ASAP7_75t_(\w+)$} $name -> family flavour] ||
      [regexp {^(HB|CK|ICG)} $name]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq "" || [[$output getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set smaller ""
  foreach other [dict keys $areas] {
    if {[regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_${flavour}\$" $other] &&
        [dict get $areas $other] < [dict get $areas $name] - 1e-6 &&
        ($smaller eq "" || [dict get $areas $other] > [dict get $areas $smaller])} {
      set smaller $other
    }
  }
  if {$smaller eq ""} {
    continue
  }
  # leave out cells without a slack
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set slack [get_property [lindex $pin 0] slack_max]
  if {$slack ne "" && $slack > $eco_downsize_slack} {
    lappend candidates [list $slack $inst $name $smaller [expr {[dict get $areas $name] - [dict get $areas $smaller]}]]
  }
}

# swap until the area is given back, largest saving first, then most slack
set swapped {}
set given 0.0
foreach candidate [lsort -real -decreasing -index 4 [lsort -real -decreasing -index 0 $candidates]] {
  if {$given >= $needed} {
    break
  }
  lassign $candidate slack inst name smaller saving
  replace_cell [$inst getName] $smaller
  lappend swapped [list $inst $name]
  set given [expr {$given + $saving}]
}

# Put back every swap whose output slews past the margin or lost its setup slack.
set kept {}
set restored 0
foreach item $swapped {
  lassign $item inst name
  set pin [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
  set slack [get_property $pin slack_max]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {($slack ne "" && $slack < $eco_downsize_keep) || $slew > $eco_downsize_slew} {
    replace_cell [$inst getName] $name
    incr restored
  } else {
    lappend kept $item
  }
}
foreach item $kept {
  foreach iterm [[lindex $item 0] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set changed_nets [[$iterm getNet] getName] 1
    }
  }
}
lassign [cell_summary] cells area_after
puts [format "eco: %d cells swapped to a smaller size, %d put back, %.1f um2 given back" \
  [llength $kept] $restored [expr {$cell_area - $area_after}]]
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set changed_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
puts "eco: wires of [drop_wires] nets dropped"
global_route -end_incremental
estimate_parasitics -global_routing
report_stage eco_repaired

# list the nets to route again, with those of every new cell
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set changed_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
set listing [open $results/reports/eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $listing $name
  }
}
close $listing
# list the cells added and removed
set listing [open $results/reports/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    puts $listing "added [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach item $removed {
  puts $listing "removed [lindex $item 0] [lindex $item 1]"
}
close $listing

# give the start cells their own status back
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
global_connect
write_db $results/eco_placed.odb
puts "eco: saved $results/eco_placed.odb, [dict size $changed_nets] nets to route again"
