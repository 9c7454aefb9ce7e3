# Synthesis of rmsc

foreach name {SYNTH_DIR NUM_REFS SYNTH_SDC GRADE_FILE SYNTH_LIBS RTL_FILES} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts stderr "synth: $name is not set; run make synth"
        exit 2
    }
}
set out_dir $env(SYNTH_DIR)
if {![file exists $env(GRADE_FILE)]} {
    puts stderr "synth: $env(GRADE_FILE) is missing: run make grade first"
    exit 1
}
puts "synth: rmsc with NUM_REFS = $env(NUM_REFS) into $out_dir"

# Read the slow corner, LVT, RVT and SLVT, macros last
foreach library $env(SYNTH_LIBS) {
    read_liberty $library
}

# Bar cells without a scan twin, scan flops, latches and the platform's thin cells
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers by name and polarity for sign-off and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# Read the design
read_rtl -top rmsc -parameter NUM_REFS=$env(NUM_REFS) $env(RTL_FILES)

# Keep the test bypass of the core reset on nets of its own. Merged into the
# flops' reset logic, its consensus term leaves rst_n wired to every clk flop,
# which case analysis on test_mode cannot cut.
set_dont_touch [get_nets {rst_port_n rst_core_n rst_test_n rst_port_func_n rst_core_func_n}]

# Read the functional constraints
read_sdc -read_dir /opt/signoff -read_dir [file dirname [file normalize $env(GRADE_FILE)]] $env(SYNTH_SDC)

# Synthesize
file mkdir $out_dir
synthesize -stages [file join $out_dir stages]

# Write and report
write_netlist [file join $out_dir rmsc.v]
report_results > [file join $out_dir results.txt]
report_cell_usage > [file join $out_dir cells.txt]
report_estimate > [file join $out_dir estimate.txt]
report_checks -path_count 20 > [file join $out_dir paths.txt]
report_check_types > [file join $out_dir limits.txt]
report_self_check > [file join $out_dir self_check.txt]
puts "synth: wrote [file join $out_dir rmsc.v]"
