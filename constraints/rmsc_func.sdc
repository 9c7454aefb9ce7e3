# rmsc timing, mode func

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite clock
create_clock -name hclk -period 1876 [get_ports hclk]
set_clock_uncertainty -setup 55 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls
# Hold scan_en at 0: functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode at 0, which keeps the core reset synchronizer in the path.
set_case_analysis 0 [get_ports test_mode]

# Drive, load, grade and port budgets
source [file join [file dirname [info script]] rmsc_ports.tcl]

# Core reset
# rst_n is asynchronous and only feeds rmsc_sync here, so bound it to one clk
# period and drop its hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan ports
# The chains only shift in mode shift. Here scan_in and scan_out are static,
# so bound them to the shift budget and drop their hold checks.
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_in]
set_false_path -hold -from [get_ports scan_in]
set_max_delay 2000 -ignore_clock_latency -to [get_ports scan_out]
set_false_path -hold -to [get_ports scan_out]

# Crossings between clk and hclk
# Every crossing enters an rmsc_sync or is shadow data that its handshake
# holds still, so bound each direction to one clk period and drop hold.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
