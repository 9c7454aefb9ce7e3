# rmsc timing, mode shift

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 55 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 55 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls
# Hold scan_en at 1: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode at 1, which bypasses the core reset synchronizer.
set_case_analysis 1 [get_ports test_mode]

# Drive, load, grade and port budgets
source [file join [file dirname [info script]] rmsc_ports.tcl]

# Scan chains
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 2000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

# Core reset
# rst_n is asynchronous and, with the synchronizer bypassed, reaches the
# reset logic of every clk flop. The tester drives it with the scan inputs,
# so bound it to their budget and drop its hold check.
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# Chains stay within one domain, and functional crossings enter an rmsc_sync
# or are held by its handshake, so bound each direction to one shift period
# and drop hold.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
