# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock port behind a clock net
proc clock_port {net} {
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
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# sort scan flops by clock port
set domains [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  if {[string match SDFL* $master]} {
    error "scan: [$inst getName] is clocked on the falling edge and would need a lockup latch"
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $port]} {
    error "scan: [$inst getName] is clocked from '$port', which has no chains"
  }
  dict lappend domains $port $inst
}

# Order each domain along a snake of horizontal bands, one band a chain, and cut the snake into chains.
set core [$block getCoreArea]
set chains {}
foreach {port count} $scan_chains {
  if {![dict exists $domains $port]} {
    error "scan: no flops on $port"
  }
  set flops [dict get $domains $port]
  set band [expr {double([$core dy]) / $count}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int(($y - [$core yMin]) / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  set total [llength $ordered]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set length [expr {$total / $count + ($i < $total % $count ? 1 : 0)}]
    lappend chains [list $port [lrange $ordered $start [expr {$start + $length - 1}]]]
    incr start $length
  }
}

# Keep a synchronizer's first stage off the end of a chain, since its output may be metastable.
set chains_fixed {}
foreach chain $chains {
  lassign $chain port flops
  set last [expr {[llength $flops] - 1}]
  for {set k $last} {$k >= 0} {incr k -1} {
    if {![string match $sync_first_stage [[lindex $flops $k] getName]]} {
      break
    }
  }
  if {$k < 0} {
    error "scan: a chain on $port holds only synchronizer first stages"
  }
  if {$k != $last} {
    set flop [lindex $flops $k]
    set flops [concat [lreplace $flops $k $k] [list $flop]]
  }
  lappend chains_fixed [list $port $flops]
}
set chains $chains_fixed

# QN net of a flop, made if unused
proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan]
    $iterm connect $net
  }
  return $net
}

# stitch scan_in to scan_out through each chain
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $results/reports/scan_chains.txt w]
puts $report "chain clock length first last"
set index 0
foreach chain $chains {
  lassign $chain port flops
  set scan_in [[$block findBTerm scan_in\[$index\]] getNet]
  set scan_out [[$block findBTerm scan_out\[$index\]] getNet]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: scan_in\[$index\] or scan_out\[$index\] has no net"
  }
  set net $scan_in
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }

  # Replace the tie on scan_out with a buffer from the last flop.
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[regexp {^TIE} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $scan_out
  lassign [[lindex $flops end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set first [[lindex $flops 0] getName]
  set last [[lindex $flops end] getName]
  puts $report "$index $port [llength $flops] $first $last"
  puts "scan: chain $index on $port, [llength $flops] flops"
  incr index
}
close $report
puts "scan: $index chains stitched"
