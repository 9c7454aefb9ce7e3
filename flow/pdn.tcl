# Power grid

# join supply pins to the nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M9 straps and single-cut stacks between them
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2.0 - $strap_width}] \
  -pitch $strap_pitch -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -max_rows 1

# find the first VDD rail above the core edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set first_row [lindex [$block getRows] 0]
set row_y [expr {([[$first_row getBBox] yMin] - [[$block getCoreArea] yMin]) / double($dbu)}]
if {[$first_row getOrient] eq "R0"} {
  set row_y [expr {$row_y + $row_height}]
}
set vdd_rail [expr {fmod($row_y, 2 * $row_height) + 2 * $row_height}]

# M8 lies parallel to the rails, so a wide strap would cover the other net's rails and cut off their stacks.
# Keep each M8 strap narrow and centred on a rail of its own net, with a pitch of whole rail pairs, in a
# grid of its own so that the rail grid does not take the straps for a missing layer above the rails.
set pairs [expr {int($strap_pitch / (2 * $row_height))}]
set m8_pitch [expr {$pairs * 2 * $row_height}]
set m8_width 0.288
set m8_spacing [expr {(2 * ($pairs / 2) - 1) * $row_height - $m8_width}]
define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $vdd_rail -starts_with POWER
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch 0.114

# macro pins up to M8
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width \
  -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}] -pitch $macro_strap_pitch -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078

# build it, failing on any short
utl::teeStringBegin
pdngen
set log [utl::teeStringEnd]
if {[regexp -line {^.*shorts.*$} $log line]} {
  error "pdn: $line"
}
