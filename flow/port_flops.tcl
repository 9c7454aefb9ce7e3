# Port flop regions

# flops on a port net, through repeaters
proc port_flops {bterm} {
  set flops {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set outward [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$outward} {
          continue
        }
        if {[string match SDF* $master] && $pin in {D QN}} {
          lappend flops $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set through [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
          lappend next [[$inst findITerm $through] getNet]
        }
      }
    }
    set nets $next
  }
  return $flops
}

# Keep the flops of each north group in the strip above the macros, under its own pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_y0 [expr {[$core yMax] - round(($north_strip - $macro_halo) * $dbu)}]
set groups [dict create]
set order [open $flow_dir/north_pins.txt]
while {[gets $order line] >= 0} {
  if {![string match #* $line] && [string trim $line] ne ""} {
    dict lappend groups [lindex $line 1] [lindex $line 0]
  }
}
close $order
foreach {group span} $north_groups {
  lassign $span low high
  set x0 [expr {[$core xMin] + round($low * [$core dx])}]
  set x1 [expr {[$core xMin] + round($high * [$core dx])}]
  set region [odb::dbRegion_create $block ports_$group]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $strip_y0 $x1 [$core yMax]
  set members [dict create]
  foreach pin [dict get $groups $group] {
    foreach flop [port_flops [$block findBTerm $pin]] {
      dict set members [$flop getName] $flop
    }
  }
  foreach flop [dict values $members] {
    $region addInst $flop
  }
  puts "ports: [dict size $members] flops of the $group ports kept in the north strip"
}
