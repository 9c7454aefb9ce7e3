# Threshold-voltage share of a netlist

lassign $argv netlist limit
if {$netlist eq "" || ![string is double -strict $limit]} {
    puts stderr "usage: tclsh scripts/vt_share.tcl NETLIST MAX_SLVT_PERCENT"
    exit 2
}
if {![file readable $netlist]} {
    puts stderr "vt_share: FAIL: cannot read $netlist"
    exit 1
}

# Leave out fill, decap and taps, which hold no logic. The row end caps are taps in ASAP7.
set physical {FILLER* DECAP* TAPCELL*}

# Count standard cells by flavour
puts "vt_share: reading $netlist"
set channel [open $netlist r]
set text [read $channel]
close $channel
set counts [dict create L 0 R 0 SL 0 SRAM 0]
set excluded [dict create]
foreach {whole base flavour} [regexp -all -inline -line {^\s*(\w+)_ASAP7_75t_(L|R|SL|SRAM)\s+\S} $text] {
    set skip 0
    foreach pattern $physical {
        if {[string match $pattern $base]} {
            dict incr excluded $pattern
            set skip 1
        }
    }
    if {!$skip} {
        dict incr counts $flavour
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts stderr "vt_share: FAIL: no ASAP7 standard cell in $netlist"
    exit 1
}

# Report and judge
foreach pattern $physical {
    set count [expr {[dict exists $excluded $pattern] ? [dict get $excluded $pattern] : 0}]
    puts [format "vt_share: %-9s %7d cells left out" $pattern $count]
}
dict for {flavour count} $counts {
    puts [format "vt_share: %-9s %7d cells %6.2f %%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
    puts [format "vt_share: FAIL: SLVT is %.2f %% of %d cells, above %s %%" $share $total $limit]
    exit 1
}
puts [format "vt_share: PASS: SLVT is %.2f %% of %d cells, at most %s %%" $share $total $limit]
