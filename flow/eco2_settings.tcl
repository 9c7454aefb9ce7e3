# ECO settings of release 1.2

source [file join [file dirname [info script]] eco_settings.tcl]

# Give area back only past the top of the utilization band, so that the ECO resizes no
# start cell for area. The new logic takes release 1.1 from 52.81% to about 52.9%.
set eco_utilization 0.53
