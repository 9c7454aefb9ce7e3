Release 1.2 ECO
===============

Release 1.2 widens FRAME_CYCLES of ``rmsc`` to 32 bits and sets REVISION to
2, which closes finding E2 of ``doc/design_review.rst``. It was built as a
second functional ECO, on the routed database of release 1.1, with the ECO
stage of release 1.1 (``eco/README.rst``). Like that one it places new cells
and changes every layer from the cells up.

One stage for both releases
---------------------------

The make rules and ``flow/eco.tcl`` now take the start database, its scan
chain report, the patch sets, the new cells' prefix and the settings for
each release. Rerun through the new rules, the plan of release 1.1 came out
byte for byte as before and its routed DEF kept the MD5 sum
cd24f5bcabc250bbd16856c9115a1b52 of run r3. ``make start-def`` checks that
sum and the one of release 1.0 at every ``make signoff``.

What the ECO changed
--------------------

The first plan, with the uniform random patterns of release 1.1, found the
24 new registers (bits 31..24 of ``cycle_count``, ``cycle_hold`` and
``frame_cycles``) but only 10 changed ones (``u_regs.ahb_hrdata`` bits 31..24,
4 and 5). It missed bits 23..0 of ``cycle_count``, whose next state differs
only where those bits are all 1, so that layout would have kept the 24-bit
saturation in the low bits. The plan now also simulates four sets of skewed
patterns and marks every register that reads a new one, and found 34. The
same rules leave the plan of release 1.1 unchanged. The plan copies 229
cells and reuses 100 nets of the start layout.

The figures of the frozen check against the 1.1 layout (run x10):

==========================  =======  =========================================================
figure                      value    what
==========================  =======  =========================================================
cells added                 382      229 cells of the new cones, 24 scan flops, 3 clock leaf
                                     buffers, 112 slew buffers and 14 hold cells of the repair
cells removed               153      the start cells that drove only the replaced count, read
                                     and ID logic, listed in ``signoff/rmsc_eco2.toml``
cells resized               0        repair touches new cells only, and no area was given back
cells moved                 0        every 1.1 cell stays locked through the stage
nets rerouted               1,029    the nets of new and removed cells
==========================  =======  =========================================================

The bounds of ``signoff/rmsc_eco2.toml`` were set from the plan before the
first run: 450 cells added (the 256 planned cells and buffers and about half
as many again for repair, as in release 1.1) and 200 removed (a sweep of the
start netlist without the replaced cones left about 155).

The new logic takes the utilization from 52.81% to 52.91%, inside the band,
so the stage gives area back only above 53% (``flow/eco2_settings.tcl``). Run
x9, with the threshold at 52.9%, had swapped one start cell to a smaller size
for 0.1 um2, and x10 resized none.

The 16 new ``clk`` flops went to the ends of eleven chains, so that the
``clk`` chains hold 582 or 583 flops, and the 8 ``hclk`` flops to the end of
the ``hclk`` chain, which now holds 195.

Count timing
------------

Finding F6 asked for the slack of the wider count. At SS, the 32 ``cycle_count``
endpoints have at least +63.2 ps of setup slack (bit 31), and the design's
worst path is elsewhere:

=====================================  ========  ========
endpoint (func, SS)                    setup     at FF
=====================================  ========  ========
``u_cdc.cycle_count[31]`` D            +63.2 ps  +453.6 ps
``u_cdc.cycle_count[30]`` D            +69.1 ps  +457.1 ps
``u_cdc.cycle_count[29]`` D            +84.3 ps  +465.6 ps
design, worst endpoint                 +24.8 ps  +266.0 ps
=====================================  ========  ========

Before and after
----------------

========================================  =================  =================
figure                                    1.1 (r3)           1.2 (x10)
========================================  =================  =================
setup slack, func at SS / TT / FF (ps)    +24.8/+199/+266    +24.8/+198/+266
hold slack, func at SS / TT / FF (ps)     +20.5/+14.0/+4.6   +20.5/+14.0/+4.6
setup slack, shift at SS (ps)             +1,252             +1,245
TNS                                       0                  0
placed cells / cell area (um2)            61,287 / 7,982.9   61,516 / 8,009.5
utilization, routed                       52.81%             52.91%
DRC, router markers                       0, 4               0, 4
wire length (um)                          371,083            375,410
========================================  =================  =================

The router markers of this table read 0 until run m1 read the route reports:
every layout of ``rmsc`` has four, M4 spacing in the 0.032 um slots between
stacked window banks, which the sign-off's DRC does not count
(``runs/markers.rst``).

Runs
----

Run x9 was the first layout of release 1.2, with the threshold of area
recovery at 52.9%. Run x10 moved it to 53% and ran the whole sign-off: every
layout, timing, equivalence and frozen check passed, and the bench, its
mutants, the gate-level runs, power and IR failed because the 1.2 copy had
been made by hand before the testbench patch existed, so it held the bench of
release 1.1, which expects REVISION 1. Run x11 remade the copy and ran those
checks again.

Run r4 is the release run (``runs/release.rst``).
