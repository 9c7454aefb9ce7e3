# Port constraints of rmsc

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Long-life grade
if {[info exists ::env(RMSC_GRADE)]} {
    set grade $::env(RMSC_GRADE)
} else {
    set grade [file join [file dirname [info script]] .. build grade rmsc_grade.tcl]
}
if {![file exists $grade]} {
    error "$grade is missing: run make grade first"
}
source $grade

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# DMA streams
set dma_inputs [get_ports {tile_data tile_valid refw_data refw_valid preq_ready patch_data patch_valid bayer_ready wpl_ready}]
set dma_outputs [get_ports {tile_ready refw_ready preq_data preq_valid patch_ready bayer_data bayer_valid wpl_data wpl_valid}]
set_input_delay {*}$core -max 360 $dma_inputs
set_input_delay {*}$core -min 0 $dma_inputs
set_output_delay {*}$core -max 360 $dma_outputs
set_output_delay {*}$core -min 0 $dma_outputs

# Block vectors
set_input_delay {*}$core -max 410 [get_ports vec_ready]
set_input_delay {*}$core -min 0 [get_ports vec_ready]
set_output_delay {*}$core -max 410 [get_ports {vec_data vec_valid}]
set_output_delay {*}$core -min 0 [get_ports {vec_data vec_valid}]

# AHB-Lite, its reset and the interrupt
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata irq}]
set_input_delay {*}$fabric -max 1030 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1030 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
