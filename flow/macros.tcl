# Macro placement

# macros that a port stream reaches first
proc macros_fed_by {port_pattern master_name pin_pattern max_depth} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match $port_pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set seen [dict create]
  for {set depth 0} {$depth < $max_depth} {incr depth} {
    set found {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $master_name} {
          if {[string match $pin_pattern [[$iterm getMTerm] getName]]} {
            lappend found $name
          }
          continue
        }
        if {[[$inst getMaster] isBlock] || [dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    if {[llength $found]} {
      return [lsort -unique $found]
    }
    set nets $next
  }
  return {}
}

# cells behind a macro's read data
proc macro_fanout {inst max_depth} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set cells [dict create]
  for {set depth 0} {$depth < $max_depth} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || [[$cell getMaster] isBlock] || [dict exists $cells [$cell getName]]} {
          continue
        }
        dict set cells [$cell getName] 1
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $cells]
}

# place a macro on the M4 tracks, with a halo
proc put_macro {name x y orient} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set dbu [$block getDbUnitsPerMicron]
  set track [expr {round(0.048 * $dbu)}]
  set site [expr {round(0.054 * $dbu)}]
  set x [expr {round($x * $dbu / $site) * $site}]
  set y [expr {int(floor($y * $dbu / $track)) * $track}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set halo [expr {round($::macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts [format "macros: %-40s %-18s %9.3f %9.3f %s" $name [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
  return [$inst getBBox]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_w [expr {$core_x1 - $core_x0}]
set macro_top [expr {$core_y1 - $north_strip}]

# sort macros by master
set by_master [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend by_master [[$inst getMaster] getName] $inst
  }
}
foreach master $macro_masters {
  if {![dict exists $by_master $master]} {
    error "macros: no instance of $master"
  }
}
set buffers [dict get $by_master fakeram_256x128]
set banks [dict get $by_master fakeregfile_64x64]
set vectors [dict get $by_master fakeram_256x64]

# find the tile and patch buffers by the stream that writes them
set tile_buffer [macros_fed_by tile_data* fakeram_256x128 wd_in* 8]
set patch_buffers [macros_fed_by patch_data* fakeram_256x128 wd_in* 8]
if {[llength $tile_buffer] != 1 || [llength $patch_buffers] != 2 || [llength $buffers] != 3} {
  error "macros: tile buffer {$tile_buffer} and patch buffers {$patch_buffers} not told apart"
}
if {[lsearch $patch_buffers $tile_buffer] >= 0} {
  error "macros: $tile_buffer is fed by both tile and patch data"
}
if {[llength $vectors] != 1} {
  error "macros: expected one vector row buffer, found [llength $vectors]"
}

# group window banks by the matcher that reads them
set fanout [dict create]
foreach bank $banks {
  set cells [dict create]
  foreach cell [macro_fanout $bank 6] {
    dict set cells $cell 1
  }
  dict set fanout [$bank getName] $cells
}
set columns {}
set unplaced [lsort [dict keys $fanout]]
while {[llength $unplaced]} {
  set column [list [lindex $unplaced 0]]
  set unplaced [lrange $unplaced 1 end]
  for {set i 0} {$i < [llength $column]} {incr i} {
    set cells [dict get $fanout [lindex $column $i]]
    foreach other $unplaced {
      foreach cell [dict keys [dict get $fanout $other]] {
        if {[dict exists $cells $cell]} {
          lappend column $other
          set unplaced [lsearch -all -inline -exact -not $unplaced $other]
          break
        }
      }
    }
  }
  lappend columns $column
}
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
set vector [lindex $vectors 0]
set vector_width [expr {[[$vector getMaster] getWidth] / double($dbu)}]
set vector_x [expr {($west_x + $bank_width + $east_x - $vector_width) / 2.0}]
if {$vector_x < $west_x + $bank_width} {
  error [format "macros: %.1f um between the bank columns, too narrow for the vector row buffer" \
    [expr {$east_x - $west_x - $bank_width}]]
}
put_macro [$vector getName] $vector_x $core_y0 R0
