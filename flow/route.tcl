# Routing

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
read_db $results/cts.odb
set_wire_values
set ::clock_tree_built 1
read_modes
define_corner_scenes
propagate_clocks

# signals on M2 to M7 with pins on M1, the clock trunk on M6 and M7
set_routing_layers -signal [join $signal_layers -] -clock M6-M7
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Route globally and judge the result before detailed routing. Edges over the adjusted capacity
# still have free tracks, so only edges short of real tracks count as overflow.
utl::teeStringBegin
global_route -verbose -congestion_report_file $results/reports/congestion.rpt
set log [utl::teeStringEnd]
set overflow ""
set adjusted 0
foreach line [split $log \n] {
  if {[regexp {Overflow[^:]*: (\d+) tracks on (\d+) gcell edges, (\d+) edges short of tracks} $line -> tracks edges short]} {
    set overflow $short
    set adjusted $edges
  }
}
if {$overflow eq ""} {
  error "groute: no overflow figure in the router's report"
}
estimate_parasitics -global_routing
report_stage groute
puts "groute: $overflow gcell edges short of tracks, $adjusted over the adjusted capacity"
write_db $results/grouted.odb
write_def $results/grouted.def

# Stop before detailed routing on any overflow or a clear setup miss, since both only grow there.
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$overflow > 0} {
  error "groute: $overflow gcell edges short of tracks, see $results/reports/congestion.rpt"
}
if {$setup_wns < -20.0} {
  error [format "groute: setup misses by %.1f ps" [expr {-$setup_wns}]]
}

# Repair slew on the constant scan enable and test mode trees again on the global routes.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design -case_ports -slew_margin 25
read_modes
propagate_clocks

# Repair only what the global routes break. Setup repair with slack in hand swaps cells to
# faster flavours and costs about 900 hold cells, while extraction gains 15 to 20 ps here.
if {$setup_wns < 0.0} {
  repair_timing -setup
}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 4 -hold_missed_only
repair_port_hold
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage groute_repaired

# The grid puts a single-cut stack from the rails to M9 on every rail crossing, and where an M8
# strap lies on the same rail its own M8-M9 via array lands on the stack's V8 cut, which breaks
# V8 spacing. Drop those stack cuts, since the array joins M8 and M9 there anyway.
set block [ord::get_db_block]
set dropped 0
foreach net {VDD VSS} {
  set arrays {}
  set singles {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || [[[$box getBlockVia] getBottomLayer] getName] ne "M8"} {
        continue
      }
      set params [[$box getBlockVia] getViaParams]
      if {[$params getNumCutRows] * [$params getNumCutCols] > 1} {
        lappend arrays $box
      } else {
        lappend singles $box
      }
    }
  }
  foreach box $singles {
    foreach array $arrays {
      if {[$box xMin] < [$array xMax] && [$array xMin] < [$box xMax] &&
          [$box yMin] < [$array yMax] && [$array yMin] < [$box yMax]} {
        odb::dbSBox_destroy $box
        incr dropped
        break
      }
    }
  }
}
puts "route: $dropped grid V8 cuts dropped under M8-M9 via arrays"

# route in detail, with antenna repair
detailed_route -output_drc $results/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $results/reports/antenna.rpt]
if {$antennas > 0} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $results/reports/route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $results/reports/antenna.rpt]
}

# count what the router's checker still finds
utl::teeStringBegin
detailed_route -check_only -output_drc $results/reports/route_drc.rpt
set log [utl::teeStringEnd]
if {![regexp {Number of violations = (\d+)} $log -> markers]} {
  error "route: no violation count from the router's checker"
}
puts "route: $antennas antenna violations, $markers routing markers"

# check the layout
source $flow_dir/checks.tcl
check_macros
check_supply_pins

# save before extraction, which drops the router's patches
write_db $results/routed.odb
write_def $results/routed.def
puts "route: saved $results/routed.odb"
