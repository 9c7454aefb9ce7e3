# Macro placement procedures

# core corners in um
proc core_box {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

# macro instances by master, each master present
proc macros_by_master {masters} {
  set by_master [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend by_master [[$inst getMaster] getName] $inst
    }
  }
  foreach master $masters {
    if {![dict exists $by_master $master]} {
      error "macros: no instance of $master"
    }
  }
  return $by_master
}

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

# window banks grouped by the matcher that reads them
proc bank_columns {banks} {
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
  return $columns
}

# Find the tile buffer and the patch buffers by the stream that writes them, and the vector
# row buffer by its master. Returns the tile buffer, the patch buffers and the vector buffer.
proc stream_buffers {by_master patch_count} {
  set buffers [dict get $by_master fakeram_256x128]
  set vectors [dict get $by_master fakeram_256x64]
  set tile_buffer [macros_fed_by tile_data* fakeram_256x128 wd_in* 8]
  set patch_buffers [macros_fed_by patch_data* fakeram_256x128 wd_in* 8]
  if {[llength $tile_buffer] != 1 || [llength $patch_buffers] != $patch_count ||
      [llength $buffers] != $patch_count + 1} {
    error "macros: tile buffer {$tile_buffer} and patch buffers {$patch_buffers} not told apart"
  }
  if {[lsearch $patch_buffers $tile_buffer] >= 0} {
    error "macros: $tile_buffer is fed by both tile and patch data"
  }
  if {[llength $vectors] != 1} {
    error "macros: expected one vector row buffer, found [llength $vectors]"
  }
  return [list $tile_buffer $patch_buffers [lindex $vectors 0]]
}

