# ECO settings

# utilization that the area recovery aims for, under the band's top of 53%
set eco_utilization 0.527

# setup slack that a cell needs to be swapped to a smaller size, and that it must keep after
set eco_downsize_slack 60.0
set eco_downsize_keep 20.0

# output slew that a smaller cell may give, under the 120 ps limit
set eco_downsize_slew 90.0

# new flops under each new leaf buffer of the clock tree
set eco_leaf_sinks 12

# buffer of each new clock leaf, smaller than the tree's BUFx12f leaves
set eco_leaf_buffer BUFx4f_ASAP7_75t_L

# Hold margin of the ECO's repair, in ps, of which extraction later takes about 3.
set eco_hold_margin 5
