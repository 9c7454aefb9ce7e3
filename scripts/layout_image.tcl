# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(LAYOUT_DEF)] || ![info exists ::env(LAYOUT_IMAGE)]} {
  puts stderr "image: set LAYOUT_DEF and LAYOUT_IMAGE"
  exit 1
}
set def_file $::env(LAYOUT_DEF)
set image [file normalize $::env(LAYOUT_IMAGE)]

# read the views the layout was made with
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

# Draw the die alone where marks are to be added, so that their places follow from its size.
set area {}
if {[info exists ::env(LAYOUT_DIE_ONLY)]} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [list -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]]
}

# Hide the supply straps and rails, which would cover the cells.
file delete $image
save_image -width 1600 {*}$area \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} $image
if {![file exists $image]} {
  puts stderr "image: no picture was written to $image"
  exit 1
}
puts "image: wrote $image"
