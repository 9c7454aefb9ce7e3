Mudstone-RMSC integration notes
===============================

These notes are for the SoC team that places ``rmsc`` twice beside the ISP's
DMA block. The ports and registers are in ``doc/interface.rst``, and the files
that you receive are listed in ``doc/handoff.rst``. Figures measured on the
layout come from the release run r4 of release 1.2 (``runs/release.rst``),
unless a table names another run. Release 1.1's came from run r3 and release
1.0's from run r1.

Placement and pins
------------------

The block is a 1.6:1 rectangle of 214.704 x 134.190 um with its long edge
north, facing the DMA block. All 670 stream pins are on the north edge, on M5,
in the DMA's order from west to east. The AHB-Lite port, the interrupt, both
clocks, both resets and the scan ports are on the west edge, on M4 and M6.
The block routes its signals on M2 to M7. Its supply grid uses M1 and M2 for
the rails, M5 over the SRAMs, M7 for narrow straps and M8 and M9 for the mesh,
joined by via stacks through the layers between. Keep SoC routing off M8 and M9 over the
block.

M7 carries signals and supply straps together. The VDD and VSS straps on M7 are
0.16 um wide, run north to south and lie 6.0 um apart for each net. They take
11.2% of the M7 tracks over the standard cells and 7.8% of the M7 track length
over the whole core, and the router uses the rest. The straps are where the
single-cut stacks from the rails end, because M7 crosses the rails and M8 does
not. The derivation is in the Power grid section of ``doc/spec.rst``.
``make check-floorplan`` lists every layer of each supply net with its use and
width, and it fails on a supply wire on any layer that the grid settings do not
allow.

On the north edge each stream has its data bits first, LSB westmost, then its
``valid`` and its ``ready``. The x figures are pin centres measured from the
die's west edge in run r1, and the ECO of release 1.1 left every pin as it was.

======  ====  =====  ==============
stream  pins  layer  x (um)
======  ====  =====  ==============
tile    130   M5     2.3 to 33.6
refw    130   M5     33.9 to 98.8
preq    50    M5     99.3 to 123.9
patch   130   M5     124.3 to 166.1
bayer   130   M5     166.4 to 192.3
wpl     66    M5     192.5 to 205.6
vec     34    M5     205.8 to 212.5
======  ====  =====  ==============

The west pins run from north to south in the order of the west edge table of
``doc/interface.rst``, each bus with bit 0 northmost, and alternate between
M4 and M6. The y figures are pin centres measured from the die's south edge
in run r1, and the ECO of release 1.1 left every pin as it was.

=====================================================  ====  =============
ports                                                  pins  y (um)
=====================================================  ====  =============
AHB-Lite inputs, ``ahb_hsel`` to ``ahb_hready``        52    48.2 to 30.6
AHB-Lite outputs, ``ahb_hreadyout`` to ``ahb_hrdata``  34    30.3 to 19.0
``irq``                                                1     18.6
``clk``, ``rst_n``, ``hclk``, ``hresetn``              4     18.3 to 17.2
``scan_en``, ``test_mode``                             2     16.8 and 16.5
``scan_in``                                            16    16.2 to 11.1
``scan_out``                                           16    10.7 to 5.5
=====================================================  ====  =============

``make handoff`` writes the full pin table from the routed DEF, with the
direction, edge, layer and centre of each pin. The north order itself is kept in
``flow/north_pins.txt``, which ``make north-pins`` writes and
``make check-floorplan`` compares with the placed design.

Clocks
------

``clk`` (909 ps) and ``hclk`` (1,876 ps) are asynchronous. The port budgets
of ``doc/interface.rst`` count from the mean clock arrival at the block's
registers, not from the clock pins. Balance your clock tree so that the DMA's
flops and the AHB-Lite fabric are clocked at that time, taking the mean
arrival at the registers behind the ports below as the block's insertion
delay.

========  =====  =====  =====
clock     SS     TT     FF
========  =====  =====  =====
``clk``   221.6  165.1  136.7
``hclk``  114.7  85.0   70.1
========  =====  =====  =====

The values are the mean clock arrival at the registers, in ps from the clock
pin, at the SS, TT and FF corners of run r4 (``timing/summary.txt`` of the
hand-off). Release 1.1 read 221.4, 165.0 and 136.7 on ``clk`` and 112.8, 83.4
and 68.6 on ``hclk`` (run r3), and release 1.0 read 220.9, 164.7 and 136.6 on
``clk`` and 109.4, 80.8 and 66.5 on ``hclk`` (run r1), because the ECOs' new
flops hang under leaf buffers of their own. The inputs are timed as driven by a ``BUFx2_ASAP7_75t_L`` and the outputs
with a 5 fF load (``constraints/rmsc_ports.tcl``). Your drivers must be at
least that strong and your loads no heavier.

Hold margin at the ports
~~~~~~~~~~~~~~~~~~~~~~~~

The constraints give every input and output a minimum delay of 0 from the
mean clock arrival. The margins below are the hold slack left at the ports in
run r4 (release 1.2), after the 8 ps hold uncertainty, from the hand-off's
timing sessions (``timing/port_groups.txt``). An input may change up to its
margin before the clock reaches the block's port registers, and an output
keeps its old value for at least its margin after that.

===================================  ================  =================  =====
ports                                input (SS/TT/FF)  output (SS/TT/FF)  mode
===================================  ================  =================  =====
tile, refw, preq, patch, bayer, wpl  35.2/23.5/8.2     96.5/66.3/43.9     func
vec                                  57.5/39.0/19.6    93.1/64.4/42.9     func
AHB-Lite, ``hresetn``, ``irq``       44.4/28.1/13.4    121.4/78.0/52.7    func
``scan_in``, ``scan_out``            53.2/37.0/18.2    142.6/97.5/59.4    shift
===================================  ================  =================  =====

Values are in ps. The layout flow repairs hold to a margin of 2 ps at the
clock tree and 4 ps at the global routes on every register, and to 10 ps on
every data and scan input, on its estimates, and the ECOs of releases 1.1
and 1.2 to 5 ps on the paths that they touch. After extraction the stream
inputs keep 8.2 ps at FF (``tile_data[9]``). A top level that times the block flat
usually reads hold at the ports a few ps worse than the block alone, so the
DMA must launch the stream inputs from the balanced edge, with no early
clock.

Resets
------

Each clock has its own reset, active low. The flops take their reset
synchronously, and both clocks must run while a reset is asserted.

===========  ========  ===================================  =================================================================
reset        clock     at the pin                           clears
===========  ========  ===================================  =================================================================
``rst_n``    ``clk``   asynchronous, two-flop synchronizer  datapath, stream interfaces, the core's copy of the configuration
``hresetn``  ``hclk``  synchronous to ``hclk``              registers, ``irq``, the AHB-Lite bus interface
===========  ========  ===================================  =================================================================

``rst_n`` must stay asserted for at least three ``hclk`` cycles, so that the
``hclk`` copy of it sees each pulse. ``hresetn`` must be synchronous to
``hclk``, as AMBA systems provide it, and must meet the AHB-Lite input budget
of ``doc/interface.rst``.

At power-on, assert both resets with both clocks running and release them in
either order. You can program the registers as soon as ``hresetn`` is
released. A START written while ``rst_n`` is still asserted is kept, and the
frame starts once the core is out of reset.

After ``rst_n`` falls, transfers may still complete on the first three rising
edges of ``clk``. From the fourth edge until a START is written, all
``*_ready`` and ``*_valid`` outputs are 0, because the streams carry no start
of frame and the DMA may be part way through a tile. A START that was
pending when ``rst_n`` fell is dropped. After a reset of ``rst_n`` alone,
restart in this order:

1. Stop and flush the DMA's seven channels.
2. Write START.
3. Restart the DMA.

``hresetn`` alone returns the registers to their defaults and drops ``irq``.
The core finishes the frame that it holds without reporting it, and
FRAME_DONE stays clear and FRAME_COUNT does not count it. After ``hresetn``,
restart as after ``rst_n``, because a START that was pending may have been
withdrawn or may run unreported.

Frame cycle count
-----------------

ID bits 7..4 read REVISION 2 in release 1.2, 1 in release 1.1 and 0 in
release 1.0, so your software can tell them apart. From release 1.1 on,
FRAME_CYCLES (0x028) holds the ``clk`` cycles of the last frame that
FRAME_COUNT counted. Read it after you see FRAME_DONE, together with
FRAME_COUNT, which tells you whether more than one frame ended since your last
read. The count runs from the core's acceptance of START to the frame's end,
so it includes the time that the DMA takes to start the frame's streams.

In release 1.2 the field has 32 bits and saturates at 4,294,967,295 cycles
(3.9 s). A 3840x2160 frame of both cameras with two references takes about
16.76 million cycles without stalls and has 18.33 million at 60 fps, so
compare the whole word with that budget. Release 1.1 has 24 bits and reads
0xFFFFFF for any frame over 16,777,215 cycles, which a product-size frame
with more than about 0.1% of stalls exceeds (finding E2 of
``doc/design_review.rst``). Software written for release 1.1 that masks the
register to 24 bits, or takes 0xFFFFFF as an overrun, must be changed for
release 1.2.

DMA requirements
----------------

- Each stream follows valid and ready as ``doc/interface.rst`` states, and the
  DMA serves the seven streams independently.
- The last beat of a block's last patch must arrive within 494 cycles of the
  acceptance of that block's first patch request. With gap-free beats that
  needs the first beat within the latency that the specification gives for
  the number of valid references (Patch latency).
- Samples outside the frame may carry any value.

Patch latency
~~~~~~~~~~~~~

Beyond 494 cycles the engine still produces the same output, but it runs
slower, because a block's search waits for one of four patch slots and each
slot is held from its block's search end to its fill end. A block then takes
``(L + 530) / 4`` cycles on average for a latency of ``L`` cycles
(specification, Patch latency).

The latency runs of the testbench measure this at both reference counts with
gap-free patch beats (``tests/bench.rst``, Rate). At the first-beat bound
every block of a row from the ninth on takes exactly 256 cycles, and 125 to
425 cycles beyond it the mean block time lies within 0.4% of
``(L + 530) / 4``. A first beat 125 cycles beyond the bound makes a block
take 12% longer (runs t2 and t3, ``runs/rate.rst``).

Power and IR drop
-----------------

The block's static IR drop limit is 3% of the 0.7 V supply on each rail
(21 mV), from the bumps to the cells. It is analysed with the supply fed from
the SoC's bump array over the block, which these notes state as an
integration assumption: one bump per rail every 50 um in both directions, each
feeding the block's M9 straps under a 16 um pad. Measured from the die's
lower-left corner, the VDD bumps sit at (25 + 50i, 25 + 50j) um and the VSS
bumps at (50 + 50i, 25 + 50j) um, twelve of each over the die.
``scripts/bump_sources.py`` turns them into the feed points of the sign-off
configuration. The SoC's bump map must provide at least this array over the
block, and the SoC's own drop down to the bumps comes on top of the block's.

The block's grid joins the M1 and M2 rails through single-cut stacks to
0.16 um M7 straps, and these to a mesh of 2.0 um M8 and M9 straps, 6.0 um
apart for each net. Its drop budget is derived in ``doc/spec.rst`` (Power
grid). Its worst drop in run r4 (release 1.2), beside those of releases 1.1
and 1.0:

======================================================  ==========================================  ======================================
figure                                                  VDD                                         VSS
======================================================  ==========================================  ======================================
worst static drop, fed at the bump array (r4)           1.22%, 8.5 mV                               1.04%, 7.3 mV
where                                                   clock leaf buffer of 1.1, (99.5, 46.2) um    pins of window bank 1, (77.9, 79.1) um
feed points under the 16 um pads                        230                                         207
fed at each pad's centre, one point a strap (x12)       1.55%, 10.9 mV                              1.23%, 8.6 mV
feed points at the pads' centres                        30                                          27
release 1.1, fed at the bump array (r3)                 1.20%, 8.4 mV                               1.04%, 7.3 mV
release 1.1, fed at each pad's centre (r3)              1.54%, 10.8 mV                              1.23%, 8.6 mV
release 1.0, fed at the bump array (r1)                 1.11%, 7.8 mV                               1.18%, 8.3 mV
release 1.0, fed over every M9 strap (c21)              0.94%, 6.6 mV                               0.80%, 5.6 mV
======================================================  ==========================================  ======================================

The block's own drop takes about 1.2 of the 3 points. The rest covers the SRAM
power, which is an estimate, and your own drop down to the bumps must be
added to the block's. How much of the drop depends on your bump connection
shows in the comparison. Fed at one point a strap at each pad's centre, as in
run b12, the worst drop of release 1.2 rises from 1.22% to 1.55% on VDD and
from 1.04% to 1.23% on VSS (``make eco2-ir-centre``, run x12 on the layout of
r4), a fifth to a quarter more, and both stay near half the limit. If your bump connection reaches the block's straps only
at the pads' centres, count on the higher figures.

``make drop-map`` draws the drop of both rails from a sign-off run's IR
tables, with the bumps and the worst point marked, into ``build/signoff/rmsc/drop_map.png``, and
``make signoff`` draws those of releases 1.1 and 1.2 into ``build/signoff/rmsc_eco1/drop_map.png``
and ``build/signoff/rmsc_eco2/drop_map.png``.

The power figures below come from the workload run of the testbench in mode
``func`` at TT, in run r4. The workload run of releases 1.1 and 1.2 ends with
five small frames after the workload itself, which doubles its length (56.1 us
against 25.6 us) at a lower average activity, so its figures are lower than
release 1.0's (67.5 mW in run r1) without any change of the design's power.
Release 1.1 read the same totals in run r3.

==========  ====  =======================================================
part        mW    source
==========  ====  =======================================================
SRAMs       36.5  Liberty of the abstract models, plus 24 mW of estimates
flops       12.5  kit Liberty
logic       6.3   kit Liberty
clock tree  5.0   kit Liberty
total       60.3  1.3 mW of it leakage
==========  ====  =======================================================

The SRAM figure, the total and the IR drop are estimates, because the SRAMs
are abstract models. The 24 mW are the specification's figures added to each
instance: 1.5 mW for each window bank, 4 mW for each 256x128 buffer and 3 mW
for the vector row buffer. The activity comes from a simulation without cell
delays, which leaves out glitch power.

Scan
----

Each flop is on one of 16 scan chains, and each chain stays within one clock
domain. The chain lengths come from the scan stitching of release 1.0 and the
ECOs of releases 1.1 and 1.2, which appended their 74 and 24 new flops to the
chains' ends (run r4).

======================  ========  =====  =============
chains                  clock     flops  pattern out
======================  ========  =====  =============
1, 3 to 7, 9            ``clk``   582    as shifted in
0, 2, 8, 10 to 14       ``clk``   583    inverted
15                      ``hclk``  195    inverted
======================  ========  =====  =============

Each scan flop passes its scan input on inverted, because no ASAP7 scan flop
has a Q output. A chain of odd length therefore returns its pattern inverted.
To shift:

1. Set ``test_mode`` and ``scan_en`` to 1 and hold ``rst_n`` and ``hresetn``
   at 1.
2. Clock ``clk`` and ``hclk`` together at up to 100 MHz.
3. Shift 583 cycles to load or unload all chains, about 5.8 us at 100 MHz.

In ``test_mode`` the ``rst_n`` synchronizer is bypassed, so that the reset is
controlled from its pin during capture. ``make check-scan`` shifts a pattern
through the chains of the routed netlist in the simulator, and in run r4 it
checked 1,536 bits on the 16 chains of release 1.2 with none wrong.

What the timing views leave out
-------------------------------

The Liberty views of ``rmsc`` (``rmsc_ss.lib``, ``rmsc_tt.lib`` and
``rmsc_ff.lib`` with ``rmsc.lef``) are written from the routed design for mode
``func``, one corner a session, from the constraints without the driving cell.
``make view-check`` times each port group through the SS and FF views against
the port budgets and compares the slack with the routed block's own timing.
In run r4 every group agreed within 3.1 ps, against a tolerance of 4 ps, once
you add what the views leave out:

1. The clock-to-output arcs carry no derates. Put the corner's cell derates
   on the view instance's delay arcs (never its check arcs): early 0.95, late
   1.09 at SS and 1.05 at TT and FF. Without them the view reads output setup
   up to 46 ps and output hold up to 17 ps better than the block at SS.
2. The port budgets count from the mean clock arrival at the block's
   registers, not from the clock pins. Add the insertion delay of the clocks
   table above to your input delays and take it from your output delays
   (late for setup, early for hold). ``make handoff`` writes each corner's
   arrivals to ``timing/summary.txt``.
3. Exceptions with ``-through`` or ``-to`` are not in the views. Keep the
   reset bound of ``rst_n`` (909 ps without clock latency, no hold check) and
   the 2,000 ps bounds of the scan ports in your constraints. The bounds
   between ``clk`` and ``hclk`` lie inside the block. There are no multicycle
   paths.
4. ``scan_en`` and ``test_mode`` have no arcs. Tie both to 0 in ``func``.
   There is no view of mode ``shift``, so time scan shift flat.
5. The views carry no driving cell. Drive the inputs with your real cells.
6. 33 inputs have no arcs because no register reads them
   (``tile_data[127:120]``, ``patch_data[127:120]``, ``ahb_hwdata[31:24]``,
   ``ahb_hwdata[15:8]`` and ``ahb_htrans[0]``).

Within the block the views lose the common clock path credit of the output
paths (17 ps at SS, 7 ps at FF), which an SoC register does not share, so the
comparison is made against the block's timing without that credit.

Three-reference level
---------------------

``rmsc_refs3`` has the ports, pin order, pin layers, clocks, resets, modes,
budgets, scan chains and registers of ``rmsc``, with the differences of
``doc/interface.rst`` (Three references). Its module is still ``rmsc``. The
figures below come from the release run r5 of release 2.0
(``runs/release.rst``).

Outline and pins
~~~~~~~~~~~~~~~~

The block is a 1.6:1 rectangle of 242.784 x 151.740 um, long edge north,
with a core of 238.464 x 147.420 um. The layers and the grid are those of
``rmsc``. The north pins keep the DMA's order on M5, spread over the wider
edge, and the west pins keep theirs on M4 and M6:

======  ====  =====  ==============
stream  pins  layer  x (um)
======  ====  =====  ==============
tile    130   M5     2.3 to 33.0
refw    130   M5     33.5 to 108.6
preq    50    M5     109.2 to 137.8
patch   130   M5     138.3 to 188.0
bayer   130   M5     188.3 to 217.7
wpl     66    M5     217.9 to 232.8
vec     34    M5     233.0 to 240.5
======  ====  =====  ==============

The 125 west pins lie between y = 6.3 and 54.4 um.

DMA
~~~

The patch latency bound of 494 cycles holds at three references. A block's
patches are then 120 beats, so the DMA must send a block's first patch beat
within 362 cycles of its first request (specification, Patch latency), and
the latency run of its bench checks the rate beyond that. A block
row's start takes 240 ``refw`` beats and costs 358 cycles of a 120-block row,
against 198 with two references (specification, Start of a stripe row).

Power and IR drop
~~~~~~~~~~~~~~~~~

The bump array of ``rmsc`` continues over the larger die: one bump per rail
every 50 um, VDD at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 25 + 50j)
um, which gives 15 bumps of VDD and 12 of VSS over the die
(``signoff/rmsc_refs3_bumps.toml``). Fed there, the worst static drop in run
r5 is 7.1 mV (1.01%) on VDD and 6.7 mV (0.96%) on VSS, both at the pins of
window bank 1, an estimate. The workload power is 70.5 mW at TT, 48.8 mW of
it the fourteen SRAMs (32.5 mW of that the specification's figures added to
each instance), and 4.9 mW the clock network.

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

6,745 of the 10,804 flops sit behind 496 register clock gates in the layout,
each driving its flops with no buffer after it. ``scan_en`` opens every gate,
so in mode ``shift`` every flop shifts on every edge, and the 16 chains hold
707 or 708 flops in the ``clk`` domain and 195 in the ``hclk`` domain. In mode
``func`` hold is met by 4.6 ps at FF, as in ``rmsc``.

Spare cells
~~~~~~~~~~~

Release 2.1 is release 2.0 with 72 groups of spare cells in the free sites of
its rows, and nothing else changed: the ports, pins, pin order, outline and
every cell of 2.0 stay where they were, and the RTL is that of 2.0. The spare
cells are named ``spare_gNN_ROLE`` and sit outside every functional path:
their logic inputs are tied, their outputs are open, and the 144 spare flops
shift in the scan chains. Their inventory in the hand-off of 2.1 gives each
cell's group, type and place (``spares/spare_inventory.csv``).

For the SoC, three things change. The ``clk`` chains hold 710 to 721 flops
where they held 707 or 708, so a full shift at 100 MHz takes 721 cycles
(7.2 us) plus the test's own, and the ATPG must take the chain lengths from
the netlist of 2.1. Hold at FF inside the block is met by 0.8 ps, against
4.6 ps in 2.0, on the write data of the third patch buffer
(``u_patch_loader.data0[16]`` to ``g_patch[2].u_patch_buffer.u_ram/wd_in[16]``),
a path through an SRAM model whose timing is an estimate; a top level that
times the block flat may read less. The clock slew grows to 42.6 ps at TT at
a spare flop and the clock skew to 42.0 ps, both inside their limits. The
routed utilization is 52.83%, against 52.32% in 2.0, and the workload power
an estimated 70.9 mW against 70.5 mW (run r7, ``runs/spares.rst``).
