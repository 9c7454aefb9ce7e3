# Long-life grade set-up

set output [lindex $argv 0]
if {$output eq ""} {
    puts stderr "usage: tclsh flow/grade.tcl OUTPUT \[LIBERTY_FOLDER\]"
    exit 1
}
if {[llength $argv] > 1} {
    set kit [lindex $argv 1]
} elseif {[info exists env(FLOW_HOME)]} {
    set kit [file join $env(FLOW_HOME) platforms asap7 lib NLDM]
} else {
    puts stderr "grade: FLOW_HOME is not set and no Liberty folder was given"
    exit 1
}

set flavours {LVT RVT SLVT}
set corners {SS TT FF}
set groups {AO INVBUF OA SIMPLE SEQ}
set macros {fakeregfile_64x64 fakeram_256x128 fakeram_256x64}

# Derates of the long-life grade
set ocv 0.05
set macro_ocv 0.10
set aging_setup 0.04
set aging_hold_clock 0.03
set data_transition_ps 120
set clock_transition_ps 60

proc fail {message} {
    puts stderr "grade: FAIL: $message"
    exit 1
}

proc open_liberty {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    return $channel
}

# Read the library header, cells and clock gates of one Liberty file
proc scan_liberty {path} {
    set channel [open_liberty $path]
    set text [read $channel]
    close $channel
    set info [dict create time_unit "" load_unit "" voltage "" temperature "" cells {} gates {}]
    set head $text
    if {[regexp -indices -line {^\s*cell\s*\(} $text first]} {
        set head [string range $text 0 [lindex $first 0]]
    }
    if {[regexp {time_unit\s*:\s*"?([^";]+)"?} $head -> unit]} {
        dict set info time_unit $unit
    }
    if {[regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)} $head -> scale name]} {
        dict set info load_unit "$scale$name"
    }
    if {[regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage]} {
        dict set info voltage $voltage
    }
    if {[regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $head -> temperature]} {
        dict set info temperature $temperature
    }
    set starts [regexp -all -indices -inline -line {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text]
    set gate_marks [lmap mark [regexp -all -indices -inline {clock_gating_integrated_cell\s*:} $text] { lindex $mark 0 }]
    set places {}
    foreach {whole name} $starts {
        set cell [string range $text {*}$name]
        dict lappend info cells $cell
        lappend places [list [lindex $whole 0] $cell]
    }
    foreach mark $gate_marks {
        set owner ""
        foreach place $places {
            if {[lindex $place 0] > $mark} break
            set owner [lindex $place 1]
        }
        if {$owner ne ""} { dict lappend info gates $owner }
    }
    return $info
}

if {![file isdirectory $kit]} {
    fail "Liberty folder $kit does not exist"
}
puts "grade: reading the kit in $kit"

# Find each corner of each flavour
set conditions [dict create]
set clock_gates {}
set clock_inverters {}
foreach flavour $flavours {
    foreach corner $corners {
        foreach group $groups {
            set pattern [file join $kit "asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*"]
            set found [lsort [glob -nocomplain $pattern]]
            if {![llength $found]} {
                fail "no $group library for $flavour at $corner ($pattern)"
            }
            set info [scan_liberty [lindex $found 0]]
            if {![llength [dict get $info cells]]} {
                fail "[lindex $found 0] holds no cell"
            }
            if {[dict get $info time_unit] ne "1ps" || [dict get $info load_unit] ne "1ff"} {
                fail "[lindex $found 0] is in [dict get $info time_unit] and [dict get $info load_unit], the constraints expect 1ps and 1ff"
            }
            set condition [list [dict get $info voltage] [dict get $info temperature]]
            if {[dict exists $conditions $corner] && [dict get $conditions $corner] ne $condition} {
                fail "$corner is at [dict get $conditions $corner] in one file and $condition in [lindex $found 0]"
            }
            dict set conditions $corner $condition
            foreach cell [dict get $info gates] {
                if {$cell ni $clock_gates} { lappend clock_gates $cell }
            }
            foreach cell [dict get $info cells] {
                if {[string match CKINV* $cell] && $cell ni $clock_inverters} { lappend clock_inverters $cell }
            }
        }
        puts "grade: $flavour $corner found at [lindex [dict get $conditions $corner] 0] V, [lindex [dict get $conditions $corner] 1] C"
    }
}

# Check the slow corner is slower than the fast one
lassign [dict get $conditions SS] slow_voltage
lassign [dict get $conditions FF] fast_voltage
if {$slow_voltage >= $fast_voltage} {
    fail "SS ($slow_voltage V) is not below FF ($fast_voltage V)"
}

# Find the clock cells
set clock_gates [lsort $clock_gates]
set clock_inverters [lsort $clock_inverters]
if {![llength $clock_gates]} {
    fail "no integrated clock gate in the kit"
}
if {"ICGx1_ASAP7_75t_R" ni $clock_gates} {
    fail "ICGx1_ASAP7_75t_R, which rmsc_clock_gate instantiates, is not a clock gate of the kit"
}
if {![llength $clock_inverters]} {
    fail "no clock inverter in the kit"
}
puts "grade: [llength $clock_gates] clock gates and [llength $clock_inverters] clock inverters"

# Confirm the macros have a typical view only
foreach macro $macros {
    set path [file join $kit $macro.lib]
    if {![file exists $path]} {
        fail "no Liberty view of $macro ($path)"
    }
    set others [glob -nocomplain [file join $kit "${macro}_*.lib*"]]
    if {[llength $others]} {
        fail "$macro has more views than one ($others), so the typical-only derate may not fit"
    }
    set info [scan_liberty $path]
    if {$macro ni [dict get $info cells]} {
        fail "$path does not describe $macro"
    }
    if {[dict get $info voltage] != [lindex [dict get $conditions TT] 0]} {
        fail "the one view of $macro is at [dict get $info voltage] V, not at TT"
    }
    puts "grade: $macro has a typical view only ([dict get $info voltage] V)"
}

# Work out the factors
set early [format %.2f [expr {1.0 - $ocv}]]
set late [format %.2f [expr {1.0 + $ocv}]]
set macro_early [format %.2f [expr {1.0 - $macro_ocv}]]
set macro_late [format %.2f [expr {1.0 + $macro_ocv}]]
set slow_late [format %.2f [expr {$late + $aging_setup}]]
set slow_macro_late [format %.2f [expr {$macro_late + $aging_setup}]]
set fast_clock_late [format %.2f [expr {$late + $aging_hold_clock}]]

# Write the grade
set macro_cells [lmap macro $macros { string cat */ $macro }]
set temporary $output.part
file mkdir [file dirname $output]
set channel [open $temporary w]
puts $channel "# Long-life grade of rmsc, written by flow/grade.tcl"
puts $channel "# Kit: $kit"
foreach corner $corners {
    lassign [dict get $conditions $corner] voltage temperature
    puts $channel "# $corner: $voltage V, $temperature C, flavours $flavours"
}
puts $channel "# Macros with a typical view only: $macros"
puts $channel ""
puts $channel "set grade_clock_gates {$clock_gates}"
puts $channel "set grade_clock_inverters {$clock_inverters}"
puts $channel "set grade_macros {$macro_cells}"
puts $channel ""
puts $channel [string trim {
# Pick the corner from the timing session
set grade_role all
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
    set grade_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
    switch -glob -- [string toupper $::env(SIGNOFF_CORNER)] {
        SS* - WC* { set grade_role slow }
        TT* - TC* { set grade_role typical }
        FF* - BC* { set grade_role fast }
    }
}
}]
puts $channel ""
puts $channel "# OCV on cells and nets"
puts $channel "set_timing_derate -early -cell_delay $early"
puts $channel "set_timing_derate -late -cell_delay $late"
puts $channel "set_timing_derate -early -net_delay $early"
puts $channel "set_timing_derate -late -net_delay $late"
puts $channel ""
puts $channel "# Typical-only macros"
puts $channel "set_timing_derate -early -cell_delay $macro_early \[get_lib_cells \$grade_macros\]"
puts $channel "set_timing_derate -late -cell_delay $macro_late \[get_lib_cells \$grade_macros\]"
puts $channel ""
puts $channel "# Aging at SS for setup"
puts $channel "# Without a named corner (synthesis, the layout flow) this set also stands in for the"
puts $channel "# fast corner, since $slow_late covers the clock cells' $fast_clock_late there."
puts $channel "if {\$grade_role in {slow all}} {"
puts $channel "    set_timing_derate -late -cell_delay $slow_late"
puts $channel "    set_timing_derate -late -cell_delay $slow_macro_late \[get_lib_cells \$grade_macros\]"
puts $channel "}"
puts $channel ""
puts $channel "# Aging of clock cells at FF for hold"
puts $channel "if {\$grade_role eq \"fast\"} {"
puts $channel "    set_timing_derate -late -clock -cell_delay $fast_clock_late"
puts $channel "}"
puts $channel ""
puts $channel "# Transition limits"
puts $channel "set_max_transition $data_transition_ps \[current_design\]"
puts $channel "set_max_transition -clock_path $clock_transition_ps \[all_clocks\]"
close $channel
file rename -force $temporary $output

puts "grade: cells $early/$late, nets $early/$late, macros $macro_early/$macro_late"
puts "grade: SS late $slow_late (macros $slow_macro_late), FF clock late $fast_clock_late"
puts "grade: wrote $output"
