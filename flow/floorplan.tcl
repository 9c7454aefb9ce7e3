# Floorplan

source [file join [file dirname [info script]] setup.tcl]

# read the technology, cells and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design $design
set_wire_values
read_constraints

# Count each flop at the area of its scan twin, because the swap comes after the floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $square}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(DFF[HL]QN?x[0-9])_(.*)$} [$master getName] -> base flavour]} {
    set twin [$db findMaster [dict get $scan_twins $base]_$flavour]
    set area [expr {[$twin getWidth] * [$twin getHeight] / $square}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set site_width 0.054
set row_height 0.27
set m $core_margin
set rows [expr {int(round(($die_height - 2 * $m) / $row_height))}]
set sites [expr {int(round(($die_width - 2 * $m) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um, %d rows of %d sites" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $rows $sites]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilization %.1f%%, %.1f%% with the %.0f%% repair allowance" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * ($cell_area * (1.0 + $repair_allowance) + $macro_area) / $core_area}] [expr {100 * $repair_allowance}]]

# make the die, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# place macros and ports
source $flow_dir/$macro_script
source $flow_dir/pins.tcl

# cut rows around macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# build the grid and swap in scan flops
source $flow_dir/pdn.tcl
source $flow_dir/scan_swap.tcl
global_connect
source $flow_dir/port_flops.tcl

# check and save
source $flow_dir/checks.tcl
check_macros
check_supply_pins floorplan
write_db $results/floorplan.odb
write_def $results/floorplan.def
puts "floorplan: saved $results/floorplan.odb"
