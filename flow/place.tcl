# Placement

source [file join [file dirname [info script]] setup.tcl]
read_db $results/floorplan.odb
set_wire_values
read_constraints

# place once to order the scan chains
global_placement -density $place_density
source $flow_dir/scan_stitch.tcl
global_connect

# place for timing and repair
run_hook pre_timing_place
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design

# Repair setup once before the tree too, because the matcher sums missed by up to 90 ps
# after placement alone and repair costs least when the miss is small.
repair_timing -setup
detailed_placement
check_placement -verbose

# check the layout
source $flow_dir/checks.tcl
check_macros
check_supply_pins

# report timing at the slow corner
estimate_parasitics -placement
set timing $results/reports/place_timing.txt
report_checks -path_delay max -group_path_count $timing_paths -fields {slew cap fanout} \
  -digits 1 > $timing
report_check_types -violators >> $timing
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set block [ord::get_db_block]
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $square}]
}
set summary [open $results/reports/place_summary.txt w]
puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\ncells %d\ncell_area_um2 %.1f" \
  $setup_wns $setup_tns $hold_wns $cells $area]
close $summary
puts [format "place: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d cells, %.1f um2" \
  $setup_wns $setup_tns $hold_wns $cells $area]

# save
write_db $results/placed.odb
write_def $results/placed.def
write_verilog -remove_cells [list $tap_cell] $results/placed.v
puts "place: saved $results/placed.odb"
