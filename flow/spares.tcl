# Spare cell groups on the routed database

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
source $flow_dir/spare_settings.tcl
read_db $::env(START_DB)
set_wire_values
set ::clock_tree_built 1
read_modes
define_corner_scenes
propagate_clocks

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Start incremental global routing before the edits, so that the router tracks the nets that they touch.
set_routing_layers -signal [join $signal_layers -] -clock M6-M7
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental

# Count the pins over the slew, capacitance and fanout limits before the edits.
estimate_parasitics -global_routing
proc count_limits {stage} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::results/reports/${stage}_limits.txt
  set report [open $::results/reports/${stage}_limits.txt]
  set over [regexp -all {VIOLATED} [read $report]]
  close $report
  return $over
}
puts "spares: [count_limits start] pins over a limit in the start layout"

# Take the fill out and lock every start cell, so that legalization moves only new cells. The
# finish stage fills the rows again, and gaps without a new cell get the same fill as before.
remove_fillers
set start_cells [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set changed_nets [dict create]

# keep-out boxes: macros with their halos, and the north strip of port flops
set keepout [expr {round($spare_keepout * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set strip_y [expr {[$core yMax] - round(($north_strip - $macro_halo) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo - $keepout}] [expr {[$box yMin] - $halo - $keepout}] \
      [expr {[$box xMax] + $halo + $keepout}] [expr {[$box yMax] + $halo + $keepout}]]
  }
}
proc open_site {x y} {
  global core keepout strip_y blocked
  if {$x < [$core xMin] + $keepout || $x > [$core xMax] - $keepout || $y < [$core yMin] + $keepout ||
      $y > $strip_y - $keepout} {
    return 0
  }
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# logic cells by centre, and every fifth of them outside the keep-outs as a group site
set logic {}
set sites {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend logic [list $x $y]
  if {[llength $logic] % 5 == 0 && [open_site $x $y]} {
    lappend sites [list $x $y]
  }
}
puts "spares: [llength $logic] logic cells, [llength $sites] sites for a group"

proc nearest_site {x y} {
  set best ""
  foreach site $::sites {
    lassign $site sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $site
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Put a group on each grid point over the rows that hold logic, or at the nearest site where
# the point falls on a macro, if that lies within half a pitch.
set columns [expr {max(1, round([$core dx] / ($spare_pitch * $dbu)))}]
set rows [expr {max(1, round(($strip_y - [$core yMin]) / ($spare_pitch * $dbu)))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double($strip_y - [$core yMin]) / $rows}]
set targets {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {round([$core xMin] + $pitch_x * ($column + 0.5))}]
    set y [expr {round([$core yMin] + $pitch_y * ($row + 0.5))}]
    if {[open_site $x $y]} {
      lappend targets [list $x $y]
    } else {
      lassign [nearest_site $x $y] site distance
      if {$site ne "" && $distance < ($pitch_x + $pitch_y) / 4} {
        lappend targets $site
      }
    }
  }
}
set grid_groups [llength $targets]
puts [format "spares: grid of %d x %d at %.1f x %.1f um, %d groups on it" $columns $rows \
  [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $grid_groups]

# Add groups where a logic cell lies beyond the reach of every group, each at the site that
# brings the most such cells within reach. These fall beside the tall macros.
proc cover {targets reach} {
  set distances [lmap cell $::logic {
    lassign $cell x y
    set shortest 1e12
    foreach target $targets {
      lassign $target tx ty
      set shortest [expr {min($shortest, abs($tx - $x) + abs($ty - $y))}]
    }
    set shortest
  }]
  while 1 {
    set worst -1
    set index 0
    set uncovered {}
    foreach distance $distances cell $::logic {
      if {$distance > $reach} {
        lappend uncovered $cell
        if {$distance > $worst} {
          set worst $distance
          set worst_cell $cell
        }
      }
    }
    if {$worst < 0} {
      break
    }
    lassign $worst_cell wx wy
    set stride [expr {max(1, [llength $uncovered] / 1500)}]
    set best ""
    set best_count -1
    foreach site $::sites {
      lassign $site sx sy
      if {abs($sx - $wx) + abs($sy - $wy) > $reach} {
        continue
      }
      set count 0
      for {set i 0} {$i < [llength $uncovered]} {incr i $stride} {
        lassign [lindex $uncovered $i] ux uy
        if {abs($sx - $ux) + abs($sy - $uy) <= $reach} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $site
        set best_count $count
      }
    }
    if {$best eq ""} {
      error "spares: no site within reach of the logic cell at [expr {$wx / double($::dbu)}] [expr {$wy / double($::dbu)}]"
    }
    lappend targets $best
    lassign $best sx sy
    set distances [lmap distance $distances cell $::logic {
      lassign $cell x y
      expr {min($distance, abs($sx - $x) + abs($sy - $y))}
    }]
  }
  return $targets
}
set targets [cover $targets [expr {round($spare_reach * $dbu)}]]
puts "spares: [expr {[llength $targets] - $grid_groups}] groups added where the grid leaves logic out of reach"

# Number the groups from south-west to north-east.
set targets [lsort -integer -index 0 $targets]
set targets [lsort -integer -index 1 [lmap target $targets {
  list [lindex $target 0] [expr {([lindex $target 1] / round(6 * $dbu)) * round(6 * $dbu)}] [lindex $target 1]
}]]

# Add the groups, each cell starting in rows of a few um around its target, and legalize them
# around the locked start cells.
set groups {}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set index 0
foreach target $targets {
  lassign $target tx band ty
  set group [format g%02d $index]
  set members [dict create]
  set offset 0
  set row 0
  foreach {role cell} $spare_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} {
      error "spares: no cell ${cell}_ASAP7_75t_$spare_flavour"
    }
    set inst [odb::dbInst_create $block $master spare_${group}_$role]
    if {$offset + [$master getWidth] > $spare_row_width * $dbu} {
      set offset 0
      incr row
    }
    $inst setLocation [expr {$tx - round($spare_row_width * $dbu / 2) + $offset}] [expr {$ty + ($row - 2) * $row_height}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth]}]
    dict set members $role $inst
  }
  lappend groups [list $group $members]
  incr index
}
detailed_placement
check_placement -verbose
puts "spares: [llength $groups] groups of [expr {[llength $spare_cells] / 2}] cells placed"

# centre of a group's bounding box
proc group_centre {members} {
  set x0 {}
  foreach inst [dict values $members] {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Tie every logic input to the group's own tie cells.
foreach item $groups {
  lassign $item group members
  set low [odb::dbNet_create $block spare_${group}_low]
  set high [odb::dbNet_create $block spare_${group}_high]
  [[dict get $members tielo] findITerm L] connect $low
  [[dict get $members tiehi] findITerm H] connect $high
  foreach role [dict keys $members] {
    set inst [dict get $members $role]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || $pin in {CLK SE SI}} {
        continue
      }
      $iterm connect [expr {$role in $spare_high_roles ? $high : $low}]
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}

# input port behind a net through buffers alone, or also through inverters and hold buffers for a
# tree that is not a clock, or "" where other logic lies on the way
proc tree_root {net {cells {BUF|CKBUF}}} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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
    if {$driver eq "" || ![regexp "^($cells)" [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# start flops on ungated leaves of clk
set ungated {}
set leaf_clock [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_clock [$net getName]]} {
    dict set leaf_clock [$net getName] [tree_root $net]
  }
  if {[dict get $leaf_clock [$net getName]] eq "clk"} {
    lappend ungated $inst
  }
}
puts "spares: [llength $ungated] start flops on ungated leaves of clk"

proc nearest_to {x y candidates} {
  set best ""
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

# Clock the spare flops and gate from the ungated leaf of clk with the least slew among those
# whose buffer stands near the group, and take their scan enable in the same way, because the
# nets nearest to some groups have no slew to spare for three more pins. Nets that a hold buffer
# or a cell under x2 drives are left out.
set net_slews [dict create]
set drivers [dict create]
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "spares: net [$net getName] has no driver"
}
proc pick_net {cx cy flops pin port cells} {
  global drivers net_slews spare_leaf_reach dbu
  set choices {}
  foreach scale {1.0 1.5 2.0 3.0} {
    foreach flop $flops {
      set net [[$flop findITerm $pin] getNet]
      if {![dict exists $drivers $net]} {
        set driver [net_driver $net]
        set root [tree_root $net $cells]
        if {![regexp {^(BUF|INV)x([2-9]|1[0-9])} [[$driver getMaster] getName]]} {
          set root ""
        }
        dict set drivers $net [list [$driver getLocation] $root]
      }
      lassign [dict get $drivers $net] location root
      lassign $location dx dy
      if {$root eq $port && abs($dx - $cx) + abs($dy - $cy) <= $scale * $spare_leaf_reach * $dbu} {
        lappend choices $net
      }
    }
    if {[llength $choices] > 0} {
      break
    }
  }
  if {[llength $choices] == 0} {
    error "spares: no net of $port on pin $pin within reach of [expr {$cx / $dbu}] [expr {$cy / $dbu}]"
  }
  set best ""
  foreach net [lsort -unique $choices] {
    if {![dict exists $net_slews $net]} {
      set pin [get_pins -of_objects [get_cells [[net_driver $net] getName]] -filter "direction == output"]
      dict set net_slews $net [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    lassign [lindex [dict get $drivers $net] 0] dx dy
    set score [expr {[dict get $net_slews $net] + $::spare_leaf_wire * (abs($dx - $cx) + abs($dy - $cy)) / $dbu}]
    if {$best eq "" || $score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  return [list $best $best_score]
}
set start_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    lappend start_flops $inst
  }
}
set leaves [dict create]
set enables [dict create]
set worst 0.0
set listing [open $results/reports/spare_nets.txt w]
puts $listing "group clock_net slew_ps enable_net slew_ps"
foreach item $groups {
  lassign $item group members
  lassign [group_centre $members] cx cy
  lassign [pick_net $cx $cy $ungated CLK clk {BUF|CKBUF}] clock_net
  lassign [pick_net $cx $cy $start_flops SE scan_en {BUF|INV|HB}] enable_net
  puts $listing [format "%s %s %.1f %s %.1f" $group [$clock_net getName] [dict get $net_slews $clock_net] \
    [$enable_net getName] [dict get $net_slews $enable_net]]
  foreach role {flop0 flop1 icg} {
    [[dict get $members $role] findITerm CLK] connect $clock_net
    [[dict get $members $role] findITerm SE] connect $enable_net
  }
  foreach net [list $clock_net $enable_net] {
    set worst [expr {max($worst, [dict get $net_slews $net])}]
    dict set changed_nets [$net getName] 1
    dict set net_slews $net [expr {[dict get $net_slews $net] + $spare_leaf_penalty}]
  }
  dict incr leaves [$clock_net getName] 3
  dict incr enables [$enable_net getName] 3
}
close $listing
puts "spares: [dict size $leaves] leaf nets of clk and [dict size $enables] of scan_en take the spare flops and gates"
puts [format "spares: worst slew of a chosen net before its spare loads %.1f ps" $worst]

# Trace each chain back from its scan_out port, through buffers and inverters.
set chain_lines {}
set report [open $::env(START_CHAINS)]
gets $report header
while {[gets $report line] >= 0} {
  lappend chain_lines $line
}
close $report
set chain_flops [dict create]
set chain_candidates {}
set chain_lengths [dict create]
foreach line $chain_lines {
  lassign $line chain clock length
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while 1 {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "spares: chain $chain stops at net [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      set flops [linsert $flops 0 $driver]
      set net [[$driver findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "spares: chain $chain passes through [$driver getName] ($master)"
    }
  }
  if {[llength $flops] != $length} {
    error "spares: chain $chain holds [llength $flops] flops, the report $length"
  }
  dict set chain_lengths $chain $length
  if {$clock eq "clk"} {
    foreach flop [lrange $flops 1 end] {
      dict set chain_flops [$flop getName] $chain
      lappend chain_candidates $flop
    }
  }
}

# Stitch the two spare flops of each group into the nearest chain, ahead of its nearest flop.
set grown [dict create]
foreach item $groups {
  lassign $item group members
  set flop [nearest_to {*}[group_centre $members] $chain_candidates]
  set chain [dict get $chain_flops [$flop getName]]
  set iterm [$flop findITerm SI]
  set net [$iterm getNet]
  $iterm disconnect
  dict set changed_nets [$net getName] 1
  foreach role {flop0 flop1} {
    set spare [dict get $members $role]
    [$spare findITerm SI] connect $net
    set net [odb::dbNet_create $block spare_${group}_${role}_scan]
    [$spare findITerm QN] connect $net
  }
  $iterm connect $net
  dict incr chain_lengths $chain 2
  dict incr grown $chain 2
}
foreach chain [lsort -integer [dict keys $grown]] {
  puts "spares: chain $chain takes [dict get $grown $chain] spare flops, [dict get $chain_lengths $chain] long"
}
set chain_report [open $results/reports/scan_chains.txt w]
puts $chain_report $header
foreach line $chain_lines {
  set fields [split $line]
  lset fields 2 [dict get $chain_lengths [lindex $fields 0]]
  puts $chain_report [join $fields]
}
close $chain_report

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

# route the spare nets and the touched nets globally
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set changed_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
global_connect
puts "spares: wires of [drop_wires] nets dropped"
global_route -end_incremental
estimate_parasitics -global_routing
report_stage spare_edit

# Repair hold with the start cells untouched, mainly on the shift paths into and out of the spare
# flops, and legalize the buffers it adds.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $spare_hold_margin -hold_missed_only
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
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
global_connect
puts "spares: wires of [drop_wires] nets dropped"
global_route -end_incremental
estimate_parasitics -global_routing
report_stage spare_repaired

# Count them again with the spare loads on the clock and scan enable nets.
puts "spares: [dict size $leaves] clock leaves with spare loads, [count_limits spare] pins over a limit"

# list the nets to route again and the cells added
set listing [open $results/reports/eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $listing $name
  }
}
close $listing
set listing [open $results/reports/eco_cells.txt w]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    puts $listing "added [$inst getName] [[$inst getMaster] getName]"
    incr added
  }
}
close $listing
puts "spares: $added cells added, [expr {$added - [llength $groups] * [llength $spare_cells] / 2}] of them by repair"

# Keep the spares as placed, and give the start cells their own status back.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
write_db $results/eco_placed.odb
puts "spares: saved $results/eco_placed.odb, [dict size $changed_nets] nets to route again"
