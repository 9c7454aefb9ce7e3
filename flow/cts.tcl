# Clock tree and repair

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
read_db $results/placed.odb
set_wire_values
read_modes
define_corner_scenes

# buffer the ports, which sign-off wants between a pin and its logic
run_hook pre_cts
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set clock_ports {clk hclk}

# Buffer the inputs that buffer_ports leaves out (rst_n, which has no input delay).
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 ||
      ([llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name port_buffer -net_name port_net
  puts "cts: [$bterm getName] buffered"
}

# keep the trunk on M6 and M7
set_routing_layers -signal [join $signal_layers -] -clock M6-M7
set_wire_rc -clock -layers {M6 M7}

# Take the SRAM clock pins off their gates, because the tree builder would put them on a
# macro tree of their own and clock them well before the flops that feed them. The gates
# stay on the register tree as sinks. Each will drive an SRAM pin alone, so give it the
# strongest gate, which keeps the slew under 60 ps, and place it at the pin.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || $net eq "NULL"} {
      continue
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set gate [$pin getInst]
      }
    }
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName] is clocked by [$gate getName], not by a clock gate"
    }
    $gate swapMaster $gate_master
    lassign [$iterm getAvgXY] found x y
    $gate setLocation $x $y
    lappend macro_clocks [list $iterm $net]
    $iterm disconnect
  }
}

# Size and place the register gates, where the level has them, and build the tree on the clock ports alone.
set tree_nets {}
if {[info exists register_gate_masters]} {
  source $flow_dir/clock_gates.tcl
  set clones [split_register_gates $register_gate_span]
  set register_gates [place_register_gates $register_gate_masters]
  global_connect
  puts "cts: $clones register clock gates cloned for flops more than $register_gate_span um apart"
  set tree_nets [list -clk_nets [clock_port_nets $clock_ports]]
  puts "cts: [llength $register_gates] register clock gates sized and placed at their flops"
}
detailed_placement
puts "cts: [llength $macro_clocks] SRAM clock pins taken off the tree"

# build the tree
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_slew 48 -max_skew 30 -apply_ndr root_only {*}$tree_nets

# hang the SRAM clock pins back on their gates
foreach pair $macro_clocks {
  lassign $pair iterm net
  $iterm connect $net
}

# Source the constraints again so that the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_modes
propagate_clocks
estimate_parasitics -placement
report_clock_skew -digits 1

# Repair slew on the scan enable and test mode trees too, which case analysis keeps constant
# in both modes but sign-off still holds to the slew limit. Estimates read these long nets
# about 20% faster than extraction, so keep a margin, and read the constants back afterwards.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design -case_ports -slew_margin 25
read_modes
propagate_clocks

# repair setup, then hold with the delay cells freed
repair_timing -setup -setup_margin 10
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 2
set hold_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set hold_cells [$inst getName] [[$inst getMaster] getName]
  }
}

# Give spare setup slack back as area, since the floorplan leaves about one point for the tree and hold cells.
repair_timing -recover_power 100

repair_port_hold
repair_timing -hold -hold_missed_only
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}
detailed_placement
check_placement -verbose

# count the hold cells that are left in front of SRAM inputs
foreach name [dict keys $hold_cells] {
  if {[$block findInst $name] eq "NULL"} {
    dict unset hold_cells $name
  }
}
set sram_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![dict exists $hold_cells [$driver getName]]} {
        break
      }
      dict set sram_cells [$driver getName] 1
      set iterm [$driver findITerm A]
      if {$iterm eq "NULL"} {
        break
      }
      set net [$iterm getNet]
    }
  }
}
set masters [dict create]
dict for {name master} $hold_cells {
  dict incr masters [regsub {_ASAP7_75t_.*$} $master {}]
}
puts "cts: [dict size $hold_cells] cells added by hold repair, [dict size $sram_cells] of them in front of SRAM inputs"
puts "cts: hold cells by type: $masters"

# check the layout
source $flow_dir/checks.tcl
check_macros
check_supply_pins

# report timing at both corners
estimate_parasitics -placement
report_stage cts
write_db $results/cts.odb
write_def $results/cts.def
puts "cts: saved $results/cts.odb"
