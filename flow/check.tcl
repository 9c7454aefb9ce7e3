# Placed design checks

source [file join [file dirname [info script]] setup.tcl]
read_db $results/placed.odb
set_wire_values
read_constraints

# macros, supplies and constraints
source $flow_dir/checks.tcl
check_macros
check_supply_pins
check_constraints
