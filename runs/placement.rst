Placement runs
==============

These runs take synthesized netlists of ``rmsc`` at ``NUM_REFS`` = 2 through
``make place`` and time the result at the slow corner with
``constraints/rmsc_func.sdc`` and the grade, with ideal clocks. The target is
a setup WNS no worse than about -45 ps (5% of the 909 ps period) before the
clock tree. Each row of ``runs/runs.csv`` names its run as below. You can
repeat a run with ``make place`` on the netlist of its commit, and at the
fixed thread count of the flow you get the same placement.

Floorplan of the last run
-------------------------

The 44,240-cell netlist of commit ``b781142`` gives these figures. Cell area
counts every flop at the area of its scan twin.

=========================  =======================
figure                     value
=========================  =======================
cells (scan twins)         6,897.6 um2
allowance                  14%
macros                     6,320.2 um2
core                       210.384 x 129.870 um
die                        214.704 x 134.190 um
die aspect                 1.6000:1
placed utilization         52.30%
scan chains on ``clk``     15, of 578 or 579 flops
scan chains on ``hclk``    1, of 162 flops
=========================  =======================

No chain ends on the first stage of a synchronizer.

Results
-------

===  ========================  ======================================  =======  =========  =======  ======  =========
run  netlist                   change                                  WNS ps   TNS ps     hold ps  cells   area um2
===  ========================  ======================================  =======  =========  =======  ======  =========
p1   42,439 cells, 8,114 ff    first run, density 0.6, 8% allowance    -230.5   -18,937.3  11.9     56,022  7,366.1
p2   same                      port flops kept under their pins        -186.3   -524.6     23.6     56,577  7,410.9
p3   same                      placer rebuilds logic, 14% allowance    -64.5    -1,377.2   21.7     56,566  7,413.0
p4   41,643 cells, 8,422 ff    density 0.6                             -78.6    -1,517.4   12.4     55,509  7,452.5
p5   same                      density 0.9                             -45.3    -98.6      10.9     54,174  7,351.3
p6   44,240 cells, 8,835 ff    density 0.9                             -92.2    -1,180.7   -2.5     57,641  7,760.5
p7   same                      setup repair before the tree            26.5     0.0        -2.4     58,742  7,847.8
===  ========================  ======================================  =======  =========  =======  ======  =========

Causes and fixes
----------------

In p1 the worst path ran from ``vec_ready`` into the entries of
``u_vector_packer``. The placer had put the packer's 128 entry flops beside
their writers at the south of the die, about 200 um from the ``vec`` pins, so
the 499 ps left after the port budget went on four slew buffers and the
FIFO's shift logic. The flops on every north port net are now kept in a
region of the north strip under their own pin group. That fixed the port
paths (TNS -18.9 ns to -0.5 ns) and left one sequencer compare of 22 levels.

Letting the placer swap pins and rebuild cones while it places for timing
(p3) brought that path within 65 ps. The allowance went from 8% to 14% at the
same time, because timing-driven placement and ``repair_design`` alone grew
the cell area by 13 to 15% on every netlist, and the 8% core ended at 54%.

A density sweep on the 41,643-cell netlist favoured dense clusters with short
wires. Over three seeds each, 0.8 gave -38, -46 and -68 ps and 0.9 gave -45,
-24 and -40 ps, against -79 ps at 0.6. Global routing of the 0.9 placement
found 48 gcell edges over the adjusted capacity, all with free tracks.

The current RTL (p6) misses by 92 ps in the matcher sums:

.. code-block:: text

   Startpoint: g_ref[1].u_matcher.white_row[58]$_DFF_P_
   Endpoint: g_ref[1].u_matcher.pairs[178]$_DFF_P_
        5   12.8   73.9   61.9  145.9 ^ load_slew18079/Y (BUFx3_ASAP7_75t_R)
        4    8.1   48.9   75.1  221.0 ^ load_slew18080/Y (BUFx3_ASAP7_75t_R)
                               -92.2   slack (VIOLATED)

About 220 ps go to the fanout of ``white_row`` to the lanes and 650 ps to
the full adders. One round of setup repair after ``repair_design`` (p7) meets
the period with 26.5 ps to spare, at 1,100 more cells, with SLVT cells at 7.4%. The
worst path is still the same matcher sum. A register stage inside the sum, or
copies of ``white_row`` per lane group in the RTL, would give the clock stage
room.

The placed, scan-stitched netlist of p7 is equivalent to the RTL with
``scan_en`` and ``test_mode`` at 0.

Open points
-----------

- ``make check-constraints`` fails on the functional SDC. ``rst_n`` and
  ``scan_in`` have no input delay and ``scan_out`` no output delay, so the
  timer leaves 18 endpoints untimed (both reset synchronizers and the first
  flop of each chain), although ``set_max_delay`` bounds them.
- The early sign-off run passes taps, ``constrained`` and ``sdc``. Its
  ``exceptions`` check fails only on a pending row that no longer covers
  anything, because the stitched chains give the scan exceptions their paths.
- Hold misses by 2.4 ps with ideal clocks. Hold repair is left to the clock
  stage, as are routing and its congestion.
