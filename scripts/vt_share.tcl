# Threshold-voltage share of a netlist

lassign $argv netlist limit
if {$netlist eq ""} {
    puts stderr "usage: tclsh scripts/vt_share.tcl NETLIST \[MAX_SLVT_PERCENT\]"
    exit 2
}
if {$limit eq ""} {
    set limit 32
}
if {![file readable $netlist]} {
    puts stderr "vt_share: FAIL: cannot read $netlist"
    exit 1
}

# Count standard cells by flavour
set channel [open $netlist r]
set text [read $channel]
close $channel
set counts [dict create L 0 R 0 SL 0 SRAM 0]
foreach {whole flavour} [regexp -all -inline -line {^\s*\w+_ASAP7_75t_(L|R|SL|SRAM)\s+\S} $text] {
    dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts stderr "vt_share: FAIL: no ASAP7 standard cell in $netlist"
    exit 1
}

# Report and judge
dict for {flavour count} $counts {
    puts [format "vt_share: %-4s %7d cells %6.2f %%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
    puts [format "vt_share: FAIL: SLVT is %.2f %% of %d cells, above %s %%" $share $total $limit]
    exit 1
}
puts [format "vt_share: PASS: SLVT is %.2f %% of %d cells, at most %s %%" $share $total $limit]
