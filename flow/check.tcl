# Placed design checks

source [file join [file dirname [info script]] setup.tcl]
read_db $results/placed.odb
set_wire_values
read_constraints

# macros and supplies
source $flow_dir/checks.tcl
check_macros
check_supply_pins

# The func SDC bounds rst_n and the scan ports with set_max_delay alone, and
# the timer lists such ports and the endpoints behind them as open. Excuse
# exactly those, found through the buffers that placement put on the ports.
set bounded_ports {rst_n scan_in* scan_out*}

proc bounded_endpoints {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[bounded_endpoints [$out getNet]]
        }
      }
    } else {
      # the database escapes brackets that the timer prints plain
      lappend found "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

set excused {}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pattern $bounded_ports {
    if {[string match $pattern $name]} {
      lappend excused $name
      if {[$bterm getIoType] eq "INPUT"} {
        lappend excused {*}[bounded_endpoints [$bterm getNet]]
      }
    }
  }
}

# list what the timer leaves open
utl::teeStringBegin
check_setup -verbose
set log [string trim [utl::teeStringEnd]]

set open 0
set faults {}
foreach line [split $log "\n"] {
  if {[regexp {^Warning: There are \d+ (input ports missing set_input_delay|output ports missing set_output_delay|unconstrained endpoints)\.$} $line]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string match "  *" $line] && [lsearch -exact $excused $name] >= 0} {
    incr open
  } else {
    lappend faults $line
  }
}
puts "check: $open open ports and endpoints behind the bounded ports ($bounded_ports)"
if {[llength $faults]} {
  puts [join [lrange $faults 0 19] "\n"]
  error "check: check_setup reports [llength $faults] lines beyond the bounded ports"
}
puts "check: check_setup is clean beyond the bounded ports"
