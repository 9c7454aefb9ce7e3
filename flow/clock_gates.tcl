# Register clock gates

# pins that a clock gate drives, none for another cell or a gate taken off its SRAM
proc gate_sinks {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return {}
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
}

# Each register gate drives its flops with no buffer after it, so the tree stops at the gate.
# Size each gate for its flops and move it to their centre. Returns the gates.
proc place_register_gates {masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gates {}
  foreach inst [$block getInsts] {
    set sinks [gate_sinks $inst]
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

# bounding box half-perimeter of a list of pins, in database units
proc pin_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Cut a list of pins in halves along its longer side until each part spans at most span units.
proc split_pins {iterms span} {
  if {[llength $iterms] < 2 || [pin_span $iterms] <= $span} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set width [expr {[tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]] -
    [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]}]
  set height [expr {[tcl::mathfunc::max {*}[lmap point $points {lindex $point 2}]] -
    [tcl::mathfunc::min {*}[lmap point $points {lindex $point 2}]]}]
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  set low [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $points $half end] {lindex $point 0}]
  return [concat [split_pins $low $span] [split_pins $high $span]]
}

# Clone each register gate whose flops lie far apart, so that every gate drives a compact group.
# A clone takes the clock, enable and test enable of its gate. Returns the number of clones.
proc split_register_gates {span_um} {
  set block [ord::get_db_block]
  set span [expr {round($span_um * [$block getDbUnitsPerMicron])}]
  set clones 0
  foreach inst [$block getInsts] {
    set sinks [gate_sinks $inst]
    if {![llength $sinks]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set groups [split_pins $sinks $span]
    foreach group [lrange $groups 1 end] {
      incr clones
      set name "[$inst getName]_split$clones"
      set clone [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block "[$net getName]_split$clones"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $clone_net
      }
      $clone setLocation {*}[lrange [[lindex $group 0] getAvgXY] 1 2]
      $clone setPlacementStatus PLACED
    }
  }
  return $clones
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
