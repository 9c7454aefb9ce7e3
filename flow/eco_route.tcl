# Detailed routing of the ECO

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
read_db $results/eco_placed.odb
set_wire_values
set ::clock_tree_built 1
read_modes
define_corner_scenes
propagate_clocks
set_routing_layers -signal [join $signal_layers -] -clock M6-M7

# wire the nets without wires, around the routed ones, with antenna repair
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
