# Fill, final checks and hand-off files

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/corners.tcl
read_db $results/routed.odb
set_wire_values
set ::clock_tree_built 1
read_modes
define_corner_scenes
propagate_clocks
set final $::env(FINAL_DIR)
file mkdir $final

# Fill every gap in the rows with cells of each flavour, since the filler must match its neighbours' implant.
set fillers {}
foreach vt $cell_vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# check the layout
source $flow_dir/checks.tcl
check_macros
check_supply_pins
set faults [check_wiring]
set antennas [check_antennas -report_file $results/reports/final_antenna.rpt]
utl::teeStringBegin
detailed_route -check_only -output_drc $results/reports/final_drc.rpt
set log [utl::teeStringEnd]
if {![regexp {Number of violations = (\d+)} $log -> markers]} {
  error "finish: no violation count from the router's checker"
}
puts "finish: $faults wiring faults, $antennas antenna violations, $markers routing markers"

# save before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_def $final/rmsc.def
write_verilog -remove_cells [list $tap_cell {*}$fillers] $final/rmsc.v
write_sdc $final/rmsc.sdc

# extract and report timing on the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/rmsc.spef
read_spef $final/rmsc.spef
report_stage final

# Check slew on the constant scan enable and test mode trees as well, as sign-off does.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
report_check_types -max_slew -violators -digits 1 > $results/reports/final_slew.txt
set report [open $results/reports/final_slew.txt]
set over [regexp -all {VIOLATED} [read $report]]
close $report
puts "finish: $over pins over the slew limit with scan_en and test_mode free"
puts "finish: saved $results/final.odb and the hand-off files in $final"
