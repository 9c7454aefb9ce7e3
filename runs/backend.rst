Back-end runs
=============

These runs take the placed ``rmsc`` from ``make place`` through the clock
tree, repair, routing, fill and the GDS, and then through sign-off. You can
repeat the last one with ``make views`` and ``make signoff`` on the netlist of
its commit. Each row of ``runs/runs.csv`` names its run as below. Timing in
the flow is read at SS and FF in both modes, ``func`` and ``shift``, from
placement estimates until the tree, then from global routes, and from the
extracted wires at the end.

Results
-------

====  ===============  ======================================  ======  =====  =======  ======  ======  ========
run   stage            change                                  WNS ps  hold   markers  cells   area    util
====  ===============  ======================================  ======  =====  =======  ======  ======  ========
b1    tree             SRAM pins off the tree, gates as built  8.1     5.0             60,560  8,063
b3    tree             strong gates at the SRAM pins           7.3     5.4             59,454  7,928
b4    route            first detailed route                    8.5     0.3    1,104    60,404  7,983
b5    route            grid V8 cuts dropped                    18.5    6.7    4        60,404  7,983
b6    route            new netlist, hold repair with margin    21.8    6.9    4        60,735  7,995   53.05%
b7    route            hold repair of missed ends only         28.2    0.3    4        59,949  7,946   52.87%
b9    whole sign-off   both modes, port buffers, enable slew   23.2    0.4    0        60,396  7,994   52.83%
b10   sign-off slack   ``rst_n`` buffered, port buffers kept   18.5    1.5    4        60,769  8,001   52.86%
b11   whole sign-off   new netlist, bump array as IR sources   19.6    2.5    0        60,409  8,019   52.92%
====  ===============  ======================================  ======  =====  =======  ======  ======  ========

Hold is the worst slack in ps. Markers are those of the router's checker in
the flow, and sign-off's count for b9 and b11. Utilization counts cells, taps and the
macros over the core, without fill and decap (``make check-utilization``).

SRAM clocks
-----------

The tree builder puts the SRAMs on a macro tree of their own, so their clock
pins are taken off before the tree and put back after it. In b1 each SRAM
then hung on the ``ICGx1`` of its ``rmsc_clock_gate``, which the tree had kept
as a sink:

.. code-block:: text

   47   31.6   40.4   44.1  228.5 ^ clkbuf_leaf_108_clk/Y (BUFx12f_ASAP7_75t_L)
    1   26.9  411.9  209.5  437.9 ^ g_window[0].u_bank.u_read_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
              309.5   10.5  448.4 ^ g_window[0].u_bank.u_bank/rclk (fakeregfile_64x64)

The 25 fF pin gave a slew of 412 ps, and the SRAMs took their clock 220 ps
after the flops that feed them, which cost 2,494 hold cells. An ``ICGx4``
still gave 104 ps. Moving the gates one level up the tree loaded those nets
until the leaf buffers behind them saw 74 ps. The flow now swaps the 16 gates
for ``ICGx8DC_ASAP7_75t_L`` before the tree, places each at its SRAM pin and
lets the tree clock it as a sink (b3). No clock pin is over 60 ps, and the
SRAMs are clocked 60 to 90 ps after the mean flop at SS. Between 150 and 330
hold cells end up in front of SRAM inputs, far fewer than the 2,000 planned.

Grid vias
---------

The first detailed route (b4) closed its own nets but left markers on the
grid:

.. code-block:: text

   Violations left: 1100 Cut Spacing on V8, 4 Metal Spacing on M4.
   violation type: Cut Spacing  srcs: net:VSS  bbox = (5.1230, 8.6030) - (5.1400, 8.6200) on Layer V8

The single-cut stacks from the rails to M9 and the M8-M9 via arrays of the
upper grid both land where an M8 strap lies on a rail of its own net. Their
V8 cuts are 0.017 um apart. Before detailed routing the flow now drops the
stack cut inside each array (275 cuts), since the array joins M8 and M9
there. The 4 M4 markers lie between window banks stacked flush in their
columns. Sign-off's routing check passes with them (b9).

Area and hold
-------------

The floorplan leaves about one point of utilization for the tree and the
repairs. In b6 hold repair on the global routes, with a 5 ps margin, padded
888 ends that already met hold and took utilization to 53.05%. Repairing only
the ends that miss (b7) added 4 cells. Setup repair on the global routes now
runs only when setup misses, and spare setup slack after the tree is given
back as area (30 to 40 um2).

Sign-off items
--------------

Three items failed sign-off's slack and electrical checks on the first
layouts, and are now handled in the flow:

- Hold in mode ``shift`` from ``scan_in`` to the first flop of a chain missed
  by 36 ps. The flow timed only ``func``. It now loads both modes and repairs
  hold in both.
- 290 pins on the ``scan_en`` tree were over the 120 ps slew limit, up to
  348 ps. The SDC holds ``scan_en`` and ``test_mode`` constant, so the flow's
  timer left these nets out. The tree and route stages now lift the case
  analysis for ``repair_design``, with a 25% slew margin, because the
  estimates read these long nets about 20% faster than extraction (73 pins
  were still over in b8 without the route-stage repair).
- 168 ports met logic with no buffer. Ports are buffered before the tree,
  and ``rst_n``, which has no input delay, gets its buffer by hand.

The whole sign-off of b9 (19 minutes) passed 26 checks, with setup slack
23 ps, hold 0.4 ps, clock skew 12 ps, clock slew 38 ps, IR drop 2.7% and 0
router markers. It failed on:

=============================  ==============================================================
item                           cause
=============================  ==============================================================
electrical/port_buffers        ``rst_n`` with no port buffer, fixed in b10
crossings/other/rst_n#2        the ``[[crossing]]`` of ``rst_n`` in mode ``shift`` matches nothing
record                         ``runs/signoff.csv`` has no row for ``rmsc`` yet
=============================  ==============================================================

The whole sign-off of b11 (23 minutes) ran the flow of b10 on the netlist of
commit ``7ff1109``. It passed 27 checks, crossings included, with setup slack
19.6 ps and hold 2.5 ps. Two items failed:

=============================  ==============================================================
item                           cause
=============================  ==============================================================
ir/drop/VDD, ir/drop/VSS       8.85% and 7.95% of the supply, against 3%, fed at the bump array
record                         ``runs/signoff.csv`` has no row for ``rmsc`` yet
=============================  ==============================================================

.. code-block:: text

   fail drop/VDD: 8.8511 % (at most 3), 62 mV at rebuffer15001 (84.267, 92.61)
   fail drop/VSS: 7.9491 % (at most 3), 55.6 mV at g_window[2].u_bank.u_bank (77.89, 51.072)

In b9 the grid was fed over all its top straps and dropped 2.7%. Fed at one
bump per rail every 50 um, the current must spread sideways through the
0.288 um M8 straps, which the grid keeps narrow so that they cover no rail
of the other net. The drop is the grid's, and the layout stages change
nothing there.

Open points
-----------

- IR drop at the bump array (above).
- Hold at sign-off is met by 0.4 to 2.5 ps only. A larger margin at the
  global route costs area that the floorplan does not have.
- Routed utilization lies at 52.8 to 53.2% from run to run, at the edge of
  52% within one point. An allowance of about 17% in the floorplan would
  centre it.
- The timing views are written with the driving cell removed from the
  constraints, and ``write_timing_model`` leaves out path exceptions with
  ``-through`` or ``-to``. No top level has read them yet.

Sign-off at the bump array (b12)
--------------------------------

The whole sign-off was run again on the layout of b11 with the IR analysis
fed at the SoC bump array of the integration notes (``[power]`` sources in
``signoff/rmsc.toml``, from ``scripts/bump_sources.py``) and with
``--record``, which wrote ``runs/signoff.csv``. It ended SIGNOFF OPEN: 27
checks pass and the IR check stands open.

=========  ======================  ===================
rail       fed over every strap    fed at the bumps
=========  ======================  ===================
VDD        2.7%                    8.9% (62 mV)
VSS        2.7%                    7.9% (56 mV)
=========  ======================  ===================

The worst VDD drop lies at (84.3, 92.6) um, between bump rows, and the worst
VSS drop at the window bank at (77.9, 51.1) um. Each pad covers one or two M9
straps of its net, and the straps between them are fed through the M8 straps,
which are 0.288 um wide and centred on their own rails so that they do not
cover the other net's via stacks. The grid needs wider M8 straps with gaps
for the stacks, or M9 straps under every pad position. That is the next
layout work, and the item stands in ``signoff/pending``.
