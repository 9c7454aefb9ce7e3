# Register clock gates

# Each register gate drives its flops with no buffer after it, so the tree stops at the gate.
# Size each gate for its flops and move it to their centre. Returns the gates.
proc place_register_gates {masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {![llength $sinks]} {
      continue
    }

    # pick the smallest gate listed for this many flops
    set chosen ""
    foreach {limit master} $masters {
      if {[llength $sinks] <= $limit} {
        set chosen $master
        break
      }
    }
    if {$chosen eq ""} {
      error "cts: [$inst getName] drives [llength $sinks] flops, more than any gate is sized for"
    }
    $inst swapMaster [$db findMaster $chosen]

    # centre it on its flops
    set x 0.0
    set y 0.0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    $inst setLocation [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]
    lappend gates $inst
  }
  return $gates
}

# nets that the tree is built on: the clock ports alone
proc clock_port_nets {ports} {
  set block [ord::get_db_block]
  set nets {}
  foreach port $ports {
    lappend nets [[[$block findBTerm $port] getNet] getName]
  }
  return $nets
}
