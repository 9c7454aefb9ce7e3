# Hand-off timing of one mode and corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# read the corner's libraries alone
foreach vt $cell_vts {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*]] 0]
  }
}

# Time the routed block flat, or its timing view on an instance in a wrapper,
# as the SoC reads it.
if {[info exists ::env(VIEW_LIB)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $::env(VIEW_LEF)
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(WRAPPER)
  link_design ${design}_wrapper
} else {
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_db $::env(RESULTS)/final.odb
  read_spef $::env(SPEF_FILE)
}

# Read the constraints after the parasitics, so that the port budgets count from
# clock arrivals on the routed wires. Fail on a constraint that matches nothing.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set log [utl::teeStringEnd]
if {[regexp -line {^.*(not found|does nothing).*$} $log line]} {
  error "timing: constraint of mode $mode matches nothing: $line"
}
set_propagated_clock [all_clocks]

# summary
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
set summary [open $out/summary.txt w]
puts $summary [format "mode %s\ncorner %s\nsetup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\nhold_tns_ps %.1f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
close $summary
puts [format "timing: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

# worst paths
set paths $out/paths.txt
report_checks -path_delay max -group_path_count $timing_paths -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $paths
report_checks -path_delay min -group_path_count $timing_paths -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

# Write every port's slack. At a port the slack is that of the worst path
# through it, so one query covers both directions.
proc write_port_slacks {path} {
  set table [open $path w]
  puts $table "port\tdirection\tsetup_ps\thold_ps"
  foreach direction {input output} ports [list [all_inputs] [all_outputs]] {
    foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $ports] {
      set slacks {}
      foreach side {max min} {
        set slack [get_property $port slack_$side]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
          lappend slacks [format %.2f $slack]
        } else {
          lappend slacks none
        }
      }
      puts $table [join [list [get_full_name $port] $direction {*}$slacks] \t]
    }
  }
  close $table
}
write_port_slacks $out/ports.tsv

# The output budgets count from a register inside the block, whose clock path
# the launching registers share, and the timer credits that shared path.
# Write the ports once more without the credit, because a register of the SoC
# shares no part of the block's tree and a view cannot take it.
if {![info exists ::env(VIEW_LIB)]} {
  set ::sta_crpr_enabled 0
  write_port_slacks $out/ports_without_crpr.tsv
  set ::sta_crpr_enabled 1
}

# constraints as the timer holds them
write_sdc -no_timestamp -digits 4 $out/$design.sdc

# Record the clock arrival at each reference pin of the port budgets, early
# and late, and the mean over the registers. A view has no registers, so its
# port delays must count from the clock port with these added.
set sdc [open $out/$design.sdc]
set references [dict create]
foreach line [split [read $sdc] \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} \
      $line -> kind clock pin]} {
    dict set references $clock $pin 1
  }
}
close $sdc
set clocks [open $out/clocks.tsv w]
puts $clocks "clock\treference_pin\tearly_ps\tlate_ps\tmean_register_ps"
foreach clock [lsort [dict keys $references]] {
  set mean [format %.2f [mean_clock_arrival $clock]]
  foreach name [dict keys [dict get $references $clock]] {
    set pin [get_pins $name]
    set early [format %.2f [expr {[$pin arrival rise min] * 1e12}]]
    set late [format %.2f [expr {[$pin arrival rise max] * 1e12}]]
    puts $clocks [join [list $clock $name $early $late $mean] \t]
    puts "timing: $clock reaches $name at $early to $late ps, registers at $mean ps on average"
  }
}
close $clocks
puts "timing: wrote $out"
