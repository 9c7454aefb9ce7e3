# Spare cell settings

# cells of a group, by role, all of flavour R
set spare_cells {
  flop0 SDFHx1 flop1 SDFHx1 icg ICGx1
  inv0 INVx1 inv1 INVx1 inv2 INVx1 inv3 INVx1 buf0 BUFx2 buf1 BUFx2
  nand0 NAND2xp5 nand1 NAND2xp5 nand2 NAND2xp5 nand3 NAND2xp5
  nor0 NOR2xp33 nor1 NOR2xp33 nor2 NOR2xp33 nor3 NOR2xp33
  aoi0 AOI22xp5 aoi1 AOI22xp5 oai0 OAI22xp5 oai1 OAI22xp5 xor0 XOR2xp5 xor1 XOR2xp5
  tielo TIELOx1 tiehi TIEHIx1
}
set spare_flavour R

# Inputs of these roles go to the tie-high cell, all others to the tie-low cell, so that every
# output of a group rests at a known level.
set spare_high_roles {nand0 nand1 nand2 nand3 aoi0 aoi1}

# grid pitch of the groups, and the distance from any logic cell to a group's centre that the
# grid and the extra groups aim for, 2 um under the 25 um rule to leave room for legalization
set spare_pitch 24.0
set spare_reach 23.0

# distance of a group's target from macro halos, the north strip and the core edge
set spare_keepout 1.5

# width of a group's rows in its starting arrangement
set spare_row_width 2.6

# Hold margin of the repair after insertion, in ps, as for the functional ECOs.
set spare_hold_margin 5

# Clock and scan enable nets whose driver lies within this distance of a group, or else within 1.5,
# 2 or 3 times it, are candidates, and
# each group that takes a net counts as this much more slew on it.
set spare_leaf_reach 25.0
set spare_leaf_penalty 20.0

# slew that each um from a net's driver to a group is taken to add, in ps, when nets are compared
set spare_leaf_wire 0.3

