# Macro placement

source $flow_dir/macro_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_w [expr {$core_x1 - $core_x0}]
set macro_top [expr {$core_y1 - $north_strip}]

# sort macros by master
set by_master [macros_by_master $macro_masters]
set banks [dict get $by_master fakeregfile_64x64]

# find the tile and patch buffers by the stream that writes them
lassign [stream_buffers $by_master 2] tile_buffer patch_buffers vector

# group window banks by the matcher that reads them
set columns [bank_columns $banks]
if {[llength $columns] != 2 || [llength [lindex $columns 0]] != 3 || [llength [lindex $columns 1]] != 3} {
  error "macros: window banks do not form two columns of three: $columns"
}

# tile buffer flush with the north-west core corner, pins east
set tile_height [expr {[[[$block findInst $tile_buffer] getMaster] getHeight] / double($dbu)}]
put_macro $tile_buffer $core_x0 [expr {$macro_top - $tile_height}] MY

# patch buffers facing each other across a channel, centred under their ports
set buffer_width [expr {[[[$block findInst [lindex $patch_buffers 0]] getMaster] getWidth] / double($dbu)}]
set patch_x [expr {$core_x0 + $patch_centre * $core_w - $buffer_width - $patch_channel / 2.0}]
put_macro [lindex $patch_buffers 0] $patch_x [expr {$macro_top - $tile_height}] MY
put_macro [lindex $patch_buffers 1] [expr {$patch_x + $buffer_width + $patch_channel}] \
  [expr {$macro_top - $tile_height}] R0

# Put the east bank column back to back with the first patch buffer, so that no short rows lie between them.
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set west_x [expr {$core_x0 + $window_start * $core_w}]
set east_x [expr {$patch_x - 2.0 * $macro_halo - $bank_width}]
foreach column $columns x [list $west_x $east_x] orient {MY R0} {
  set y $macro_top
  foreach bank [lsort $column] {
    set box [put_macro $bank $x [expr {$y - $bank_height}] $orient]
    set y [expr {[$box yMin] / double($dbu)}]
  }
}

# vector row buffer between the matchers, flush with the south edge
set vector_width [expr {[[$vector getMaster] getWidth] / double($dbu)}]
set vector_x [expr {($west_x + $bank_width + $east_x - $vector_width) / 2.0}]
if {$vector_x < $west_x + $bank_width} {
  error [format "macros: %.1f um between the bank columns, too narrow for the vector row buffer" \
    [expr {$east_x - $west_x - $bank_width}]]
}
put_macro [$vector getName] $vector_x $core_y0 R0
