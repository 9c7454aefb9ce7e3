# Layout flow settings

# design and kit
set design rmsc
set platform $::env(FLOW_HOME)/platforms/asap7
set cell_vts {R L SL}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set threads 4

# floorplan size, frozen at RTL freeze
set die_width 214.704
set die_height 134.190
set core_margin 2.16
set repair_allowance 0.14
set utilization 0.52
set aspect 1.6

# macro placement script and regions, as shares of the core width
set macro_script macros.tcl
set north_strip 10.8
set macro_halo 2.0
set patch_channel 14.0
set tile_region {0.00 0.15}
set window_region {0.33 0.67}
set patch_region {0.54 0.82}
set window_start 0.34
set patch_centre 0.68
set macro_orients {R0 MY}

# ports
set north_layer M5
set west_layers {M4 M6}
set north_groups {tile {0.00 0.15} search {0.15 0.58} patch {0.58 0.78} out {0.78 1.00}}
set west_span {0.04 0.36}
set west_pins {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
  ahb_hreadyout ahb_hresp ahb_hrdata irq clk rst_n hclk hresetn scan_en test_mode scan_in scan_out}

# routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layers {M8 M9}

# power grid
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_width 0.018
set stack_strap_width 0.16
set strap_width 2.0
set strap_pitch 6.0
set strap_offset 1.5
set macro_strap_width 0.12
set macro_strap_pitch 2.4

# scan
set scan_chains {clk 15 hclk 1}
set sync_first_stage {*stage1*}
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3 DFFLQx4 SDFLx4}

# placement
set place_density 0.70
set timing_paths 5

# clock tree and hold repair, hold margin at the inputs in ps
set port_hold_margin 10
