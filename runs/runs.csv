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
ci3,5aef657,place,34.7,0.0,-2.4,,,7844.7,58334,"CI run in a clean clone: function checks, grade derates 30 of 30, start-up 1.27%, four-state 95 of 95, placement, floorplan and constraint checks, equivalence and early sign-off all pass"
c1,a8f6f41,route,27.0,0.0,3.0,63,4,7985.6,60017,frozen outline and the M7 stack grid with M8-M9 mesh at density 0.90: utilization 52.82% and the east fifth of the core nearly empty
c2,a8f6f41,route,17.1,0.0,-1.0,106,4,8093.2,61351,as c1 at density 0.60: IR at the bump array 1.16% VDD and 0.89% VSS (power and ir checks); utilization 53.21%
c3,a8f6f41,place,35.8,0.0,-2.4,,,7881.7,59650,as c1 at density 0.70; packers under their pins; stopped before the tree
c4,a8f6f41,place,1.0,0.0,-2.8,,,7893.3,59584,as c2 with setup slack spent on area: 6 um2 less for 27 ps; not taken
c5,a8f6f41,place,-22.6,-22.6,-2.4,,,7912.0,59619,as c2 with a lower price of period in area: more area and a miss; not taken
c6,a8f6f41,route,12.1,0.0,5.8,189,4,8021.5,60346,as c1 at density 0.75: utilization 52.95%
c7,a8f6f41,route,32.6,0.0,0.2,188,4,8048.3,59440,as c6 at high effort: 15 ps more after placement and 53.05%; not taken
c8,a8f6f41,route,8.4,0.0,0.7,191,4,8043.1,60404,as c6 with BUFx2 port buffers: 367 SRAM hold cells against 160 and 53.03%; not taken
c9,a8f6f41,place,-34.3,-107.5,-2.6,,,8633.3,68353,as c1 with the flops of fill resample and packers held east of 74%; not taken
c10,a8f6f41,place,-109.8,-2420.0,-2.5,,,8756.9,70809,as c9 at density 0.75; not taken
c11,a8f6f41,route,14.9,0.0,5.4,63,4,7995.8,60116,as c1 at density 0.80: utilization 52.86%
c12,a8f6f41,route,31.5,0.0,4.0,54,4,7967.9,59732,as c1 at density 0.85: utilization 52.75% and the white-plane packer at 54% of the width
c13,a8f6f41,place,-108.1,-196.3,-2.5,,,8131.8,62290,as c12 with the packer flops held east of 78%; not taken
c14,a8f6f41,route,31.3,0.0,5.9,52,4,7970.3,59773,as c12 with an 8 ps hold repair margin at the inputs: at least 6.0 ps at FF for 2 um2
c15,a8f6f41,route,25.9,0.0,1.5,110,4,8028.8,60679,as c3 through routing with the 8 ps input margin: utilization 52.98%
c16,a8f6f41,cts,12.9,0.0,4.8,114,,8071.2,60399,as c3 at high effort for placement alone: 7871 um2 placed and 8071 at the tree; not taken
c17,3209c9e,route,25.0,0.0,2.7,98,4,8031.7,60729,as c3 with a 10 ps input margin: utilization 52.99% and at least 7.8 ps input hold at FF
e1,a8f6f41,place,,,,,,7422.9,53380,floorplan of c2 placed without timing and repaired for slew load and fanout alone: 4096 buffers and 395 um2 for 2230 slew violations
c18,3209c9e,signoff,31.9,0.0,0.1,98,137,8031.7,60729,whole sign-off of c17: 27 checks pass and IR 1.23% VDD and 1.03% VSS; drc fails on 109 M6 width and 28 V7 enclosure markers at the SRAM grid stacks (62 windows); record fails on wire length; scan input hold 0.13 ps at FF
c19,681e37c,signoff,23.3,0.0,4.7,18,0,8030.7,60726,whole sign-off with --record: SIGNOFF PASS with 28 checks; IR 1.11% VDD and 1.18% VSS; utilization 52.98%; SLVT 5.35%
c20,681e37c,route,16.5,0.0,7.3,6,4,8068.1,61427,as c19 with taps 50 um apart: 481 fewer taps but 564 SRAM hold cells against 92 and utilization 53.05%; not taken
c21,681e37c,signoff,,,,,,8030.7,60726,power and ir checks of c19 fed over all 35 M9 straps of each net instead of the bump array: 0.94% VDD and 0.80% VSS
r1,77825f1,signoff,23.3,0.0,4.7,18,0,8030.7,60726,release run from a clean checkout with an empty build: make signoff (SIGNOFF PASS with 29 checks and the own checks) and make handoff; layout identical to c19
ci4,0e6d602,place,35.8,0.0,-2.4,,,7881.7,59650,"CI run in a clean clone with an empty HOME: function checks, grade derates, synthesis, placement, constraint and floorplan checks with self-tests, equivalence and early sign-off pass in 8 min 52 s"
w1,4e9fafb,signoff,23.3,0.0,4.7,18,0,8030.7,60726,release 1.0 rebuilt on this machine from an empty build: SIGNOFF PASS with 29 checks and every own check; routed DEF MD5 1776b70684e85175883db74522eccb04
w2,77825f1,route,,,,,,8030.7,60726,"routed DEF built from a clean checkout of 77825f1: MD5 1776b70684e85175883db74522eccb04, equal to w1's"
x6,38f5b97,signoff,,,,,,7981.6,61307,working tree after 38f5b97: first full sign-off of the release 1.1 ECO: equivalence failed on 50 registers (a start net reused by name had inverted polarity) with the gate-level runs; 299 start cells moved and taps unfixed; twelve inputs without their port buffer
x7,c9f1903,signoff,24.8,0.0,4.6,,0,7982.9,61287,ECO with start cells locked and reuse checked by function: every check passes but frozen (115 removed cells not yet listed) and record (no row for rmsc_eco1); utilization 52.81%; IR 1.20% VDD and 1.04% VSS
x8,1196f79,signoff,24.8,0.0,4.6,,0,7982.9,61287,x7's layout signed off with --record to write the rows of rmsc_eco1 in runs/signoff.csv
ci5,31abddb,place,35.8,0.0,-2.4,,,7881.7,59650,CI run in a clean clone with an empty HOME beside the release run r2: the checks of ci4 and the lock design and bench of release 1.1 with its unit and crossing checks pass in 15 min 29 s
r2,31abddb,signoff,24.8,0.0,4.6,,0,7982.9,61287,first release run of 1.1 from a clean checkout: SIGNOFF PASS for rmsc and rmsc_eco1 and the own checks of both layouts; the ECO's equivalence target then laid out 1.0 again from the patched netlist (fixed in 5ba6bd6) and rewrote the chain report so the later steps remade the ECO and do not count
r3,5ba6bd6,signoff,24.8,0.0,4.6,,0,7982.9,61287,release run of 1.1 from a clean checkout: make signoff in 81 min 10 s gave SIGNOFF PASS for rmsc (29 checks) and rmsc_eco1 (30 checks) with every own check on both layouts; ECO DEF identical to x7's; equivalence proved; 39 of 40 new-line mutants killed and one equivalent; make handoff on b7b1459 (81 files) and make view-check (3.1 ps); pad-centre feed 1.54% VDD and 1.23% VSS
ci6,2a5cdcc,place,35.8,0.0,-2.4,,,7881.7,59650,CI run in a clean clone with an empty HOME on the release records: the checks of ci5 pass in 12 min 48 s
x9,a3a9f23,eco,12.7,0.0,4.6,,,8009.4,61516,working tree: first ECO of release 1.2 on the 1.1 database with the plan's skewed patterns (24 registers added and 34 changed where uniform patterns alone found 10 changed); area recovery at 52.9% swapped one start cell for 0.1 um2
x10,a3a9f23,signoff,24.8,0.0,4.6,,0,8009.5,61516,working tree: ECO of release 1.2 with area recovery only past 53%: 382 cells added 153 removed 0 resized 0 moved; every layout timing equivalence and frozen check passes; bench mutants gate-level power and IR failed on a copy made by hand before the testbench patch existed; the equivalence checker proves the final netlist
x11,a6a7530,signoff,,,,,,,,x10's layout with the patched copy remade: lock design bench coverage mutants gate-level power and IR pass and are recorded; IR 1.22% VDD 1.04% VSS; 36 of 36 new-line mutants killed; every own check of the layout passes
x12,fca010a,signoff,,,,,,,,power and IR of x10's layout fed at each pad's centre: 1.55% VDD and 1.23% VSS
ci7,a6a7530,place,35.8,0.0,-2.4,,,7881.7,59650,CI run in a clean clone with an empty HOME beside the sign-off x10 and x11: the checks of ci6 and the lock design bench unit and crossing checks of release 1.2 pass in 21 min 44 s
r4,fca010a,signoff,24.8,0.0,4.6,,0,8009.5,61516,release run of 1.2 from a clean checkout: make signoff in 120 min 13 s gave SIGNOFF PASS for rmsc (29 checks) rmsc_eco1 (30) and rmsc_eco2 (30) with every own check on the three layouts; 1.0 and 1.1 DEFs equal r1's and r3's; 1.2 DEF identical to x10's; equivalence proved; 36 of 36 new-line mutants killed; make handoff (81 files) and view-check (3.1 ps); release bars PASS for rmsc_eco1 and rmsc_eco2
ci8,57d0622,place,35.8,0.0,-2.4,,,7881.7,59650,CI run in a clean clone with an empty HOME on the release 1.2 records: the checks of ci7 pass in 17 min 52 s
d1,bfad408,final,31.3,0.0,2.7,0,6,9987.4,75305,rmsc_refs3 trial: release 1.2 RTL at three references without gating on a provisional 240 x 150 um die at density 0.60; 54274 synthesized cells; routed utilization 54.10%; sign-off slack and electrical pass at +37.2 ps setup and +5.4 ps hold
d2,e060d14,final,28.7,0.0,0.8,0,6,9556.9,71163,first gated pass on 240.624 x 150.390 um: 267 register gates sized by flop count (ICGx2 to ICGx5); 2911 clock pins over 60 ps (up to 137.8 ps) behind gates whose flops spread up to 173 um; utilization 52.61%
d3,e060d14,final,17.5,0.0,4.4,0,6,9697.0,71383,gates cloned where their flops span over 30 um (168 clones) and sized ICGx4/ICGx5/ICGx8DC; 0 pins over the slew limit; 0 buffers after a gate; utilization 53.01% over the band
d4,e060d14,final,17.2,0.0,3.3,0,6,9679.4,70793,outline fixed at 242.784 x 151.740 um (546 rows) from d3's area; density 0.56; utilization 52.00%; the east 7% of the core holds no cells
d5,36ae595,final,20.6,0.0,4.1,0,6,9788.7,72396,density 0.45 spreads the cells over the core; 229 clones and 496 register gates; 2001 hold cells; utilization 52.32%
q1,36ae595,signoff,26.4,0.0,4.6,,0,9788.7,72396,sign-off of d5: 27 checks pass; crossings fail (shadow and held count moved into gated banks under new names) and record has no row; power 70.45 mW; IR 1.01% VDD 0.96% VSS; mutants 29 of 30 and 20 of 20; own checks pass but the floorplan check found 1 of 3 patch buffers through repair buffers
q2,43cb7d6,signoff,26.4,0.0,4.6,,0,9788.7,72396,sign-off of d5 with --record: SIGNOFF PASS (28 checks); every own check of make signoff-refs3 passes; equivalence checker in two steps; 67 new-line mutants (47 killed 20 argued equivalent)
u1,2d84821,signoff,15.2,0.0,5.9,,,10079.7,76470,power only: release 1.2 RTL at three references without register gating on the outline and flow of rmsc_refs3 (make refs3-ungated-power): 79.06 mW against 70.45 mW gated
h1,9fe3ebb,handoff,,,,,,,,make handoff-2.0 on the layout and sign-off output of q2: 81 files; pin check passes; view check 2.6 ps at SS and 4.0 ps at FF against a tolerance of 4 ps
v1,9fe3ebb,route,,,,,,,,make start-def in a worktree on the changed scripts of rmsc (1.0 placed and routed earlier at b455889 and rebuilt from cts on): the routed DEFs of 1.0 1.1 and 1.2 equal 1776b706 cd24f5bc and 687da868 of their release runs
q3,623084b,signoff,26.4,0.0,4.6,,0,9788.7,72396,release bars (--release) on the layout of d5 and the working build: SIGNOFF PASS with release true (29 checks; record within 2% of q2) in 34 min 36 s
ci9,859ae79,place,35.8,0.0,-2.4,,,7881.7,59650,CI run in a clean clone with an empty HOME: make -k -j 3 ci passes in 15 min 2 s with the lock design bench and early checks of rmsc_refs3 (synthesized netlist under its tool row and placed DEF) and the placed DEF of 1.0 equal to r4's
r5,ca63cdb,signoff,26.4,0.0,4.6,2,0,9788.7,72396,release run of 2.0 from a clean checkout: make signoff in 208 min 31 s gave SIGNOFF PASS for rmsc (29 checks) rmsc_eco1 (30) rmsc_eco2 (30) and rmsc_refs3 (29) with every own check on the four layouts; DEFs of 1.0 1.1 and 1.2 equal their release sums and that of rmsc_refs3 equals d5's (f94ebf7b); make handoff-2.0 81 files with views 2.6 ps SS and 4.0 ps FF from the block; --release for rmsc_refs3 passes in 29 min 4 s
ci10,e0f6989,place,35.8,0.0,-2.4,,,7881.7,59650,CI run in a clean clone with an empty HOME on the release 2.0 records: make -k -j 3 ci passes in 13 min 17 s
k1,bc7719b,spares,,,,,,,,spare stage in the working tree on the routed database of 2.0: 72 groups 1800 cells 178.5 um2; each spare on the leaf with the nearest driver and the tie nets left to the repair: 2736 buffers behind tie cells and 93 pins over their transition limit; not taken further
k2,bc7719b,spares,,,,,,,,as k1 with the tie nets dont_touch and each spare on the least-slew leaf within 25 um: no buffers behind ties but 11 clock pins over 60 ps and scan_en nets over 120 ps; not taken further
k3,ffbbece,spares,26.6,0.0,2.1,,,9969.1,74230,spare stage of the commit: leaves chosen by driver within 25 um at slew plus 20 ps a group already on the net plus 0.3 ps/um; 34 hold buffers; route 0 antennas 6 markers; largest distance 23.52 um; utilization 52.83%; chains on clk 710 to 721; 10948 of 10948 flops on a chain once; the equivalence checker proves the copy without spares equal (flow figures)
m1,bc7719b,route,,,,,,,,router markers read from the route and finish reports of the working build with the released DEFs: 4 in each layout of rmsc and 6 in rmsc_refs3; all M4 spacing in 0.032 um slots between stacked window banks (runs/markers.rst)
ci11,56a426b,place,,,,,,,,CI run in a clean clone with an empty HOME: make -k -j 3 ci passes in 15 min 54 s with the spare self-tests on the generated layout (utilization band and overlap among them); the early run of rmsc_refs3 on the synthesized netlist is still open under its tool row with signoff 1.6d
r6,7bb47ea,signoff,31.3,0.0,0.8,,0,9969.1,74230,first release run of 2.1 from a clean checkout (figures of rmsc_refs3_spares): SIGNOFF PASS for rmsc (28 min) and rmsc_refs3 (36 min) and for rmsc_refs3_spares every check but record (45 min) since runs/signoff.csv had no row for it; every own check of the spare layout passed; DEFs of 1.0 1.1 1.2 and 2.0 equal their release sums and that of 2.1 is f4c92ecf; peak 20.1 22.6 and 23.6 GB; stopped after 124 min during the sign-off of rmsc_eco1
s1,7bb47ea,signoff,31.3,0.0,0.8,,0,9969.1,74230,signoff run --record of rmsc_refs3_spares on the layout of r6 with nothing else running: SIGNOFF PASS (29 checks) in 31 min; its 24 figures are the row of runs/signoff.csv
ci12,1da0719,place,,,,,,,,CI run in a clean clone with an empty HOME beside the release run r7: make -k -j 3 ci passes in 13 min 47 s
r7,1da0719,signoff,31.3,0.0,0.8,,0,9969.1,74230,release run of 2.1 from a clean checkout (figures of rmsc_refs3_spares): make signoff in 169 min 52 s gave SIGNOFF PASS for rmsc (29) rmsc_eco1 (30) rmsc_eco2 (30) rmsc_refs3 (29) and rmsc_refs3_spares (30 with the release bars and release true) with every own check on the five layouts; DEFs of 1.0 1.1 1.2 2.0 and 2.1 equal their sums; sign-off runs one at a time peaking at 19.4 to 24.2 GB
h2,1da0719,handoff,,,,,,,,make handoff-2.1 and make view-check-2.1 on the build of r7: 82 files with the spare inventory; pin check passes; views 2.6 ps at SS and 4.0 ps at FF against a tolerance of 4 ps
ci13,1ff7066,place,,,,,,,,CI run in a clean clone with an empty HOME on the records of release 2.1: make -k -j 3 ci passes in 13 min 28 s
t1,66c41f4,bench,,,,,,,,probe of the patch slot turn in local copies of the 1.2 and 2.0 benches (not kept): 250 + 3 + L + 3 + 273 + 1 cycles at both reference counts; full rate up to L = 494 (first beat 408 with two references and 362 with three); patch_ready low 6 and 12 cycles a block; at a first beat of 433 and 393 a block takes 262.25 and 263.75 cycles on average
t7,66c41f4,place,,,,,,,,early sign-off of the synthesized netlist of rmsc_refs3 tried again with signoff 1.6d (make refs3-early): exceptions still require the four scan-port exceptions before stitching; the tool row stays and refs3-early-placed stands in
t2,a8a8e17,bench,,,,,,,,signoff run --only design bench coverage mutants gatesim goals --record of rmsc_eco2 on the restored rate checks: the five function checks pass (coverage 99.0% lines 98.1% branches; mutants 29 of 30 and 18 of 20); 256.00 cycles a block; latency run 256.00 at a first beat of 408 (L 494.0) and 287.25 312.25 361.69 beyond it; goals fail only for the layout figures that --only leaves out
t3,a8a8e17,bench,,,,,,,,as t2 for rmsc_refs3: the five function checks pass (coverage 98.9% lines 98.0% branches; mutants 29 of 30 and 20 of 20); 256.00 cycles a block; latency run 256.00 at 362 (L 494.0) and 287.25 312.25 362.25 beyond it; twelve bench runs 30.7 s
t5,6668633,bench,,,,,,,,make row-start on frames of 120 block columns: row start 198 and 358 cycles with a prompt DMA and 207 and 414 at a first beat of 300; a row fits 33950.6 cycles up to a first beat of 510 (L 593.0) with two references and 459 (L 587.2) with three
t6,6668633,bench,,,,,,,,make rate-selftest: the latency runs of 1.2 and 2.0 fail at all four points with the old figures (first beat 433 or 393 and (L + 1024) / 6) and pass with the documented ones; 4 passed in 17 s
t4,a8a8e17,bench,,,,,,,,as t3 for rmsc_refs3_spares (the bench of 2.0 on the spare layout's netlists): the five function checks pass with the figures of t3; twelve bench runs 27.4 s
ci14,da1bd4f,place,,,,,,,,CI run in a clean clone with an empty HOME on the restored rate checks: make -k -j 3 ci passes in 8 min 6 s with make rate-selftest (4 passed)
t8,da1bd4f,signoff,24.8,0.0,4.6,,0,8009.5,61516,make signoff-eco2 on the build of t2 with the restored rate checks: SIGNOFF PASS (30 checks) with record and goals passing on the renewed bench figures; own checks pass and the mutants of the 1.2 lines 36 of 36 killed; 18 min
t9,da1bd4f,signoff,26.4,0.0,4.6,,0,9788.7,72396,make signoff-refs3 on the same build: SIGNOFF PASS (29 checks) with record and goals passing; own checks pass; mutants of the 2.0 lines 47 of 67 killed and 20 equivalent as before; twelve bench runs 24.4 s; 28 min
t10,da1bd4f,signoff,31.3,0.0,0.8,,0,9969.1,74230,make signoff-spares on the same build: SIGNOFF PASS (30 checks) with record and goals passing; every own check of the spare layout passes; twelve bench runs 25.9 s; 17 min
ci15,5940df0,place,,,,,,,,CI run in a clean clone with an empty HOME on the records of the rate runs: make -k -j 3 ci passes in 6 min 55 s
