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
b1,a0d1751,cts,8.1,0.0,5.0,,,8063.0,60560,SRAM clock pins on their own ICGx1 gates: 448 ps latency and 412 ps slew at the SRAM pins and 3089 hold cells
b2,a0d1751,cts,25.4,0.0,5.4,,,7894.1,58752,gates as ICGx8DC moved one tree level up: 74 ps slew at the leaf buffers of the loaded nets
b3,a0d1751,cts,7.3,0.0,5.4,,,7928.4,59454,ICGx8DC gates at the SRAM pins as tree sinks: no slew over 60 ps and 1183 hold cells of which 57 at SRAM inputs
b4,a0d1751,route,8.5,0.0,0.3,0,1104,7983.4,60404,global route with 45 edges over the adjusted capacity and none short of tracks; 1100 V8 cut spacing markers on the grid
b5,a0d1751,route,18.5,0.0,6.7,0,4,7983.4,60404,grid V8 cuts under M8-M9 arrays dropped; 4 M4 markers between stacked window banks left; timing extracted
b6,aa6af0d,route,21.8,0.0,6.9,0,4,7994.9,60735,44342-cell netlist; global-route hold repair with a 5 ps margin padded 888 ends and utilization reached 53.05%
b7,aa6af0d,route,28.2,0.0,0.3,0,4,7946.2,59949,global-route repair of missed ends only; utilization 52.87%
b8,aa6af0d,route,29.3,0.0,0.7,0,4,8023.6,60743,sign-off slack and electrical with both modes and port buffers: slack passes and 73 scan enable pins over the 120 ps slew at SS
b9,ca9e516,signoff,23.2,0.0,0.4,0,0,7993.9,60396,44764-cell netlist and the whole sign-off: 26 checks pass; rst_n without a port buffer and two configuration items fail
b10,ca9e516,route,18.5,0.0,1.5,0,4,8000.8,60769,rst_n buffered and port buffers kept; sign-off slack and electrical pass; utilization 52.86%
b11,7ff1109,signoff,19.6,0.0,2.5,0,0,8018.5,60409,whole sign-off of the flow of b10 on the 44518-cell netlist with the bump array as IR sources: 27 checks pass; IR drop 8.85% on VDD and 7.95% on VSS against 3% and no runs/signoff.csv row
b12,d42393d,signoff,19.6,0.0,2.5,0,0,8018.5,60409,whole sign-off with IR fed at the SoC bump array and --record: 27 checks pass; ir open at 8.9% VDD and 7.9% VSS; utilization 52.9%
ci3,5aef657,place,34.7,0.0,-2.4,,,7844.7,58334,CI run in a clean clone: function checks, grade derates 30 of 30, start-up 1.27%, four-state 95 of 95, placement, floorplan and constraint checks, equivalence and early sign-off all pass
