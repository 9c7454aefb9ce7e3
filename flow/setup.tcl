# Libraries and constraints

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# A derivative level names its own settings, which override those of rmsc.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}
set results $::env(RESULTS)
file mkdir $results/reports
set_thread_count $threads

# read the slow corner
foreach vt $cell_vts {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Fail on any constraint that names nothing, because the timer only warns and then drops it.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set log [utl::teeStringEnd]
  if {[regexp -line {^.*(not found|does nothing).*$} $log line]} {
    error "constraint matches nothing: $line"
  }
}

# set wire values and cell use once a design is loaded
proc set_wire_values {} {
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
}

# stage hooks of the tool in use
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    puts "hook: $name"
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}
