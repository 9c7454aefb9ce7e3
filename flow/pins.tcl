# Port placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_h [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]

# read the north order
set north [dict create]
set order [open $flow_dir/north_pins.txt]
while {[gets $order line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line pin group
  dict lappend north $group $pin
}
close $order

# spread each group over its share of the core width along the north edge, on M5 tracks
set placed [dict create]
foreach {group span} $north_groups {
  lassign $span low high
  set pins [dict get $north $group]
  set step [expr {($high - $low) * $core_w / [llength $pins]}]
  set x [expr {$core_x0 + $low * $core_w + $step / 2.0}]
  set last -1.0
  foreach pin $pins {
    set track_x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    if {$track_x <= $last} {
      set track_x [expr {$last + 0.048}]
    }
    place_pin -pin_name $pin -layer $north_layer -location [list $track_x [expr {$die_h - 0.24}]] \
      -pin_size {0.024 0.48}
    dict set placed $pin 1
    set last $track_x
    set x [expr {$x + $step}]
  }
}

# list the west ports in bus order
set west {}
foreach base $west_pins {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list 0 $name]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> stem bit] && $stem eq $base} {
      lappend bits [list $bit $name]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $base"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend west [lindex $bit 1]
  }
}

# west pins down the edge, alternating M4 and M6
set tracks {M4 {0.012 0.048} M6 {0.016 0.064}}
lassign $west_span low high
set step [expr {($high - $low) * $die_h / [llength $west]}]
set y [expr {$high * $die_h - $step / 2.0}]
set index 0
foreach pin $west {
  set layer [lindex $west_layers [expr {$index % 2}]]
  lassign [dict get $tracks $layer] offset pitch
  set track_y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
  set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
  place_pin -pin_name $pin -layer $layer -location [list 0.24 $track_y] -pin_size [list 0.48 $width]
  dict set placed $pin 1
  set y [expr {$y - $step}]
  incr index
}

# every port must have a side
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    error "pins: port [$bterm getName] has no place"
  }
}
puts "pins: [dict size $placed] ports, [llength $west] on the west edge"
