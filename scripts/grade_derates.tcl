#!/usr/bin/env tclsh
# Grade derates in force at each corner

# Read the grade as each corner's timing session sources it, and compare the
# derates and transition limits that end up in force with the long-life grade.
if {[llength $argv] != 1} {
  puts "usage: tclsh scripts/grade_derates.tcl GRADE_FILE"
  exit 2
}
set grade_file [lindex $argv 0]
if {![file readable $grade_file]} {
  puts "grade_derates: FAIL: cannot read $grade_file"
  exit 1
}

# record the constraint commands instead of applying them
proc get_lib_cells {patterns} {
  return [list macros $patterns]
}
proc current_design {} {
  return design
}
proc all_clocks {} {
  return clocks
}
proc set_max_transition {args} {
  global recorded
  set path [expr {"-clock_path" in $args ? "clock" : "data"}]
  set recorded(transition,$path) [lindex [lsearch -inline -all -not -glob $args -*] 0]
}
proc set_timing_derate {args} {
  global recorded
  set edge [expr {"-early" in $args ? "early" : "late"}]
  set kind [expr {"-net_delay" in $args ? "net" : "cell"}]
  set scope other
  set value {}
  foreach word $args {
    if {[string index $word 0] eq "-"} {
      continue
    }
    if {[lindex $word 0] eq "macros"} {
      set scope macro
    } else {
      set value $word
    }
  }
  set paths {clock data}
  if {"-clock" in $args} {
    set paths clock
  } elseif {"-data" in $args} {
    set paths data
  }
  # a derate on all cells also covers the macros, unless one for them follows
  set scopes [expr {$scope eq "macro" ? "macro" : "other macro"}]
  foreach path $paths {
    foreach target $scopes {
      set recorded($edge,$kind,$target,$path) $value
    }
  }
}

# expected derates by role: edge, kind, cells, path, value
set expected {
  slow {
    early cell other data 0.95  early cell other clock 0.95  late cell other data 1.09  late cell other clock 1.09
    early net other data 0.95   late net other data 1.05
    early cell macro data 0.90  late cell macro data 1.14   late cell macro clock 1.14
  }
  typical {
    early cell other data 0.95  late cell other data 1.05   late cell other clock 1.05
    early net other data 0.95   late net other data 1.05
    early cell macro data 0.90  late cell macro data 1.10
  }
  fast {
    early cell other data 0.95  early cell other clock 0.95  late cell other data 1.05  late cell other clock 1.08
    early net other data 0.95   late net other data 1.05
    early cell macro data 0.90  late cell macro data 1.10
  }
}

set failed 0
set passed 0
foreach {role checks} $expected {
  array unset recorded
  set ::env(SIGNOFF_ROLE) $role
  if {[catch {source $grade_file} message]} {
    puts "grade_derates: FAIL: $role: the grade does not read: $message"
    incr failed
    continue
  }
  foreach {edge kind cells path value} $checks {
    set key $edge,$kind,$cells,$path
    set found [expr {[info exists recorded($key)] ? $recorded($key) : "none"}]
    if {$found ne "none" && abs($found - $value) < 1e-6} {
      incr passed
      puts "grade_derates: pass: $role $edge $kind derate on $cells cells, $path paths, is $found"
    } else {
      incr failed
      puts "grade_derates: FAIL: $role $edge $kind derate on $cells cells, $path paths, is $found, not $value"
    }
  }
  foreach {path limit} {data 120 clock 60} {
    set found [expr {[info exists recorded(transition,$path)] ? $recorded(transition,$path) : "none"}]
    if {$found eq $limit} {
      incr passed
      puts "grade_derates: pass: $role max transition on $path nets is $found ps"
    } else {
      incr failed
      puts "grade_derates: FAIL: $role max transition on $path nets is $found, not $limit ps"
    }
  }
}

puts "grade_derates: $passed passed, $failed failed"
exit [expr {$failed > 0}]
