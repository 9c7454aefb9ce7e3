# Abstract and timing views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results $::env(RESULTS)
set final $::env(FINAL_DIR)
set corner $::env(CORNER)

# The hand-off writes its views into a folder of its own, from the same parasitics.
set out $final
if {[info exists ::env(VIEW_OUT)]} {
  set out $::env(VIEW_OUT)
  file mkdir $out
}
set spef $final/rmsc.spef
if {[info exists ::env(VIEW_SPEF)]} {
  set spef $::env(VIEW_SPEF)
}
set_thread_count $::env(THREADS)

# Read one corner alone, because with several loaded the fast view takes the slow clock-to-output.
foreach vt $cell_vts {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $results/final.odb

# time the routed design on its own parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef

# write the views
set corner_name [string tolower $corner]
write_timing_model -library_name rmsc_$corner_name -cell_name $design $out/${design}_$corner_name.lib
puts "views: wrote $out/${design}_$corner_name.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "views: wrote $out/$design.lef"
}
