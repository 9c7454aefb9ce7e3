run,commit,stage,WNS_ps,TNS_ps,hold_ps,overflow,drc,area_um2,cells,note
p1,2dcd3c1,place,-230.5,-18937.3,11.9,,,7366.1,56022,RTL of the working tree (42439 cells) at density 0.6 and 8% allowance with vec_ready to the vector packer worst
p2,2dcd3c1,place,-186.3,-524.6,23.6,,,7410.9,56577,as p1 with port flops kept in the north strip and a sequencer compare of 22 levels worst
p3,2dcd3c1,place,-64.5,-1377.2,21.7,,,7413.0,56566,as p2 with the placer rebuilding logic and a 14% allowance
p4,2dcd3c1,place,-78.6,-1517.4,12.4,0,,7452.5,55509,RTL of the working tree (41643 cells) at density 0.6 with free tracks on every global route edge
p5,2dcd3c1,place,-45.3,-98.6,10.9,0,,7351.3,54174,as p4 at density 0.9 where seeds 2 and 3 gave -23.6 and -39.7
p6,b781142,place,-92.2,-1180.7,-2.5,,,7760.5,57641,44240 cells with the matcher sum from white_row to pairs worst
p7,b781142,place,26.5,0.0,-2.4,,,7847.8,58742,as p6 with setup repair before the tree and the placed netlist equivalent to the RTL
s1,a0d1751,synth,-101,,,,,6284.6,44831,NUM_REFS 2 kept; slack by the synthesis estimate with ideal clocks (-5 with trees) and patch_valid to u_patch_loader.patch_ready worst; netlist equivalent to the RTL
s2,a0d1751,synth,-71,,,,,7691.7,53704,NUM_REFS 3 for the size choice; about 70000 placed cells at the growth of p6 and p7
s3,a0d1751,synth,-104,,,,,5673.1,37202,as s1 with inferred clock gating (744 ICGs with the test enable tied low); not taken
