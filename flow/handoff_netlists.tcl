# Hand-off netlists

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(OUT_DIR)
file mkdir $out
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/final.odb

# find the physical-only cells: taps, fill and decap
set block [ord::get_db_block]
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller] || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
set counts [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict incr counts [regsub {x[0-9p]+_ASAP7_75t_\w+$|_ASAP7_75t_\w+$} $name {}]
  }
}
dict for {kind count} $counts {
  puts "netlists: $count $kind cells are physical only"
}

# Tie cells drive constants, so both netlists keep them. The physical netlist
# also carries the supply pins that layout versus schematic needs.
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_physical.v
puts "netlists: wrote $out/$design.v without them and $out/${design}_physical.v with them and the supplies"
