# Power grid

# join supply pins to the nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M7 stack straps and the M8-M9 mesh
# The rails climb to M7 in single-cut stacks, so that each stack blocks one M3 and one M5 track.
# M8 lies parallel to the rails, so a stack to M8 or M9 would run under straps of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width} [list M7 $stack_strap_width M8 $strap_width M9 $strap_width] {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$strap_pitch / 2.0 - $width}] \
    -pitch $strap_pitch -offset $strap_offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -max_columns 1 -max_rows 1
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro pins up to M8
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width \
  -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}] -pitch $macro_strap_pitch -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
# Keep four rows of cuts, so that the M6 pad of each stack stays under M6's 0.64 um width
# limit and the V6 and V7 arrays have the same rows.
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

# build it, failing on any short
utl::teeStringBegin
pdngen
set log [utl::teeStringEnd]
if {[regexp -line {^.*shorts.*$} $log line]} {
  error "pdn: $line"
}
