# Layout flow settings of rmsc_refs3

source [file join [file dirname [info script]] settings.tcl]

# design
set num_refs 3
set macro_script refs3_macros.tcl

# floorplan size
set die_width 242.784
set die_height 151.740

# macro regions, as shares of the core width
set tile_region {0.00 0.08}
set window_region {0.15 0.58}
set window_columns {0.18 0.34 0.50}
set window_orients {MY MY MY}
set patch_region {0.58 0.88}
set patch_centre 0.73
set patch_orients {MY R0 MY}

# ports
set north_groups {tile {0.00 0.13} search {0.13 0.57} patch {0.57 0.78} out {0.78 1.00}}

# placement
set place_density 0.45

# Register clock gates: largest flop count for each gate, and the widest span of a gate's flops,
# beyond which the gate is cloned. The tree stops at the gates.
set register_gate_masters {8 ICGx4_ASAP7_75t_L 16 ICGx5_ASAP7_75t_L 32 ICGx8DC_ASAP7_75t_L}
set register_gate_span 30
