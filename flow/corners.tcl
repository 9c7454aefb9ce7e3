# Corners and stage reports

# The slow libraries are read by setup.tcl, so the fast ones join them here and each set gets a scene.
# The macros have one typical view, which serves both scenes.
set slow_libraries [lmap library [get_libs *] {get_name $library}]
set fast_libraries {}
foreach vt $cell_vts {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_FF_nldm_*]] 0]
    read_liberty $file
    lappend fast_libraries $file
  }
}
set_thread_count $::env(THREADS)

# Read both modes, so that repairs also see the scan paths that only mode shift times.
proc read_modes {} {
  foreach {mode sdc} [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC)] {
    utl::teeStringBegin
    read_sdc -mode $mode $sdc
    set log [utl::teeStringEnd]
    if {[regexp -line {^.*(not found|does nothing).*$} $log line]} {
      error "constraint of mode $mode matches nothing: $line"
    }
  }

  # The timer passes no edge through a clock gate whose test enable is held at 1, so a level
  # with register gates leaves scan_en free in mode shift to time the chains through them.
  if {[info exists ::register_gate_masters]} {
    set_mode shift
    unset_case_analysis [get_ports scan_en]
  }
}

# a slow and a fast scene for each mode
proc define_corner_scenes {} {
  foreach mode {func shift} suffix {{} _shift} {
    define_scene slow$suffix -mode $mode -liberty $::slow_libraries
    define_scene fast$suffix -mode $mode -liberty [concat $::fast_libraries $::macro_masters]
  }
}

# time both modes on the built tree
proc propagate_clocks {} {
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# Hold the inputs to a wider margin than the registers inside, because a top level that times
# the block flat reads hold at the ports a few ps worse than the block alone.
proc repair_port_hold {} {
  set core_scan_in {}
  for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
  }
  foreach {mode clock patterns} [list func clk {tile_* refw_* preq_* patch_* bayer_* wpl_* vec_*} \
      func hclk {ahb_h* hresetn} shift clk $core_scan_in shift hclk {scan_in[15]}] {
    set_mode $mode
    set inputs [get_ports -filter "direction == input" $patterns]
    set_input_delay -min [expr {-$::port_hold_margin}] {*}[at_mean_arrival $clock] $inputs
  }
  repair_timing -hold -hold_missed_only
  read_modes
  propagate_clocks
}

# cells and area without taps, fill and decap
proc cell_summary {} {
  set block [ord::get_db_block]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller] ||
        [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $square}]
  }
  return [list $cells $area]
}

# timing reports and the summary line of a stage
proc report_stage {stage} {
  set reports $::results/reports
  set timing $reports/${stage}_timing.txt
  report_checks -path_delay max -group_path_count $::timing_paths -fields {slew cap fanout} -digits 1 > $timing
  report_checks -path_delay min -group_path_count $::timing_paths -fields {slew cap fanout} -digits 1 >> $timing
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
  report_clock_skew -digits 1 >> $timing
  report_clock_skew -hold -digits 1 >> $timing
  set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
  set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
  lassign [cell_summary] cells area
  set summary [open $reports/${stage}_summary.txt w]
  puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\nhold_tns_ps %.1f\ncells %d\ncell_area_um2 %.1f" \
    $setup_wns $setup_tns $hold_wns $hold_tns $cells $area]
  close $summary
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, %d cells, %.1f um2" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns $cells $area]
}
