# Netlist copy without an output port

lassign $argv source target top port
if {$port eq ""} {
    puts stderr "usage: tclsh scripts/drop_port.tcl NETLIST COPY TOP OUTPUT_PORT"
    exit 2
}
if {![file readable $source]} {
    puts stderr "drop_port: FAIL: cannot read $source"
    exit 1
}
set channel [open $source r]
set text [read $channel]
close $channel

# Find the header of the top module
if {![regexp -indices "\\mmodule\\s+$top\\s*\\(\[^;\]*\\);" $text header]} {
    puts stderr "drop_port: FAIL: no module $top in $source"
    exit 1
}
lassign $header first last
set head [string range $text $first $last]

# Take the port out of the header
set names [regexp -inline "\\(\\s*(\[^)\]*)\\)" $head]
set kept {}
foreach name [split [lindex $names 1] ,] {
    set name [string trim $name]
    if {$name ne $port} {
        lappend kept $name
    }
}
if {[llength $kept] == [llength [split [lindex $names 1] ,]]} {
    puts stderr "drop_port: FAIL: $port is not a port of $top"
    exit 1
}
set head "module $top ([join $kept {, }]);"

# Turn its output declaration into a wire
set body [string range $text [expr {$last + 1}] end]
set pattern "(^|\\n)(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)$port\\s*;"
if {![regexp $pattern $body]} {
    puts stderr "drop_port: FAIL: $port is not declared as an output of $top"
    exit 1
}
regsub $pattern $body "\\1\\2wire\\3$port;" body
regsub -all {wire\s+wire} $body wire body

# Write the copy
set channel [open $target w]
puts -nonewline $channel "[string range $text 0 [expr {$first - 1}]]$head$body"
close $channel
puts "drop_port: wrote $target without output $port of $top"
