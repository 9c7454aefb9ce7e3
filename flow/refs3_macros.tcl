# Macro placement of the three-reference level

source $flow_dir/macro_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_w [expr {$core_x1 - $core_x0}]
set macro_top [expr {$core_y1 - $north_strip}]
set by_master [macros_by_master $macro_masters]
set banks [dict get $by_master fakeregfile_64x64]

# find the tile and patch buffers by the stream that writes them
lassign [stream_buffers $by_master $num_refs] tile_buffer patch_buffers vector

# Order the patch buffers by reference, as the patch in pins and the fill read them.
set patch_buffers [lsort -dictionary $patch_buffers]

# group window banks by the matcher that reads them, and order the columns by reference
set columns [bank_columns $banks]
if {[llength $columns] != $num_refs} {
  error "macros: window banks form [llength $columns] columns, not $num_refs: $columns"
}
foreach column $columns {
  if {[llength $column] != 3} {
    error "macros: a bank column holds [llength $column] banks: $column"
  }
}
set columns [lsort -dictionary -index 0 [lmap column $columns {lsort -dictionary $column}]]

# tile buffer flush with the north-west core corner, pins east
set tile_height [expr {[[[$block findInst $tile_buffer] getMaster] getHeight] / double($dbu)}]
put_macro $tile_buffer $core_x0 [expr {$macro_top - $tile_height}] MY

# Line the patch buffers up under the patch in pins: the first two face each other across a
# channel, and each later one stands back to back with the one before.
set buffer_width [expr {[[[$block findInst [lindex $patch_buffers 0]] getMaster] getWidth] / double($dbu)}]
set span [expr {$num_refs * $buffer_width + $patch_channel + ($num_refs - 2) * 2.0 * $macro_halo}]
set x [expr {$core_x0 + $patch_centre * $core_w - $span / 2.0}]
set patch_west $x
foreach buffer $patch_buffers orient $patch_orients {
  set box [put_macro $buffer $x [expr {$macro_top - $tile_height}] $orient]
  set gap [expr {$orient eq "MY" && $buffer eq [lindex $patch_buffers 0] ? $patch_channel : 2.0 * $macro_halo}]
  set x [expr {[$box xMax] / double($dbu) + $gap}]
}

# bank columns at their shares of the core width, each under its reference's matcher
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set column_x {}
foreach column $columns share $window_columns orient $window_orients {
  set x [expr {$core_x0 + $share * $core_w}]
  if {$x + $bank_width + 2.0 * $macro_halo > $patch_west} {
    error [format "macros: bank column at %.1f um runs into the patch buffers at %.1f um" $x $patch_west]
  }
  lappend column_x $x
  set y $macro_top
  foreach bank $column {
    set box [put_macro $bank $x [expr {$y - $bank_height}] $orient]
    set y [expr {[$box yMin] / double($dbu)}]
  }
}

# vector row buffer between the outer matchers, flush with the south edge
set vector_width [expr {[[$vector getMaster] getWidth] / double($dbu)}]
set vector_x [expr {([lindex $column_x 0] + $bank_width + [lindex $column_x end] - $vector_width) / 2.0}]
put_macro [$vector getName] $vector_x $core_y0 R0
