Release 1.1 ECO
===============

Release 1.1 adds FRAME_CYCLES and REVISION to ``rmsc`` and fixes finding E1
of ``doc/design_review.rst``. It was built as a functional ECO on the routed
database of release 1.0 (``eco/README.rst``). The 1.0 database has no spare
cells, so the ECO places new cells and changes every layer from the cells up:
it is an all-layer ECO, not a metal-only one.

Release 1.0 rebuilt
-------------------

Run w1 rebuilt release 1.0 on this machine from an empty ``build/`` and
signed it off again (SIGNOFF PASS, 29 checks, every own check passing). Run w2
built the routed DEF from a clean checkout of 77825f1, the commit of release
1.0. Both DEFs have the MD5 sum 1776b70684e85175883db74522eccb04, the sum that
the request gives for a clean checkout of 4e9fafb. ``make start-def`` compares
the rebuilt DEF with the sum of w2 in ``runs/rebuild_1.0.txt`` at every
``make signoff``.

What the ECO changed
--------------------

Synthesis of the patched RTL gave 44,951 cells against 44,518, and most cones
came out with another structure, so structure alone could not tell the changed
registers: 7,943 registers differed in structure. Simulating the cones of both
netlists on 16,384 random patterns found the 27 registers whose next state
really changed (``u_regs.ahb_hrdata[23:0]``, ``u_regs.data_hit``,
``u_cdc.busy_hclk`` and ``u_cdc.done_toggle``) and the 74 new registers.

The figures of the frozen check of run x7 against the 1.0 layout:

==========================  =======  =========================================================
figure                      value    what
==========================  =======  =========================================================
cells added                 676      377 cells of the new cones, 74 scan flops, 8 clock leaf
                                     buffers, the repair of the new nets and 11 hold cells
cells removed               115      the cells that drove only the replaced logic
cells resized               4,108    swapped to a smaller size in place, to keep the band
cells moved                 0        every 1.0 cell stays locked through the stage
nets rerouted               10,623   the nets of new, removed and resized cells
==========================  =======  =========================================================

Before and after
----------------

========================================  =================  =================
figure                                    1.0 (r1)           1.1 (x7)
========================================  =================  =================
setup slack, func at SS / TT / FF (ps)    +23.3/+208/+275    +24.8/+199/+266
hold slack, func at SS / TT / FF (ps)     +24.0/+14.9/+4.7   +20.5/+14.0/+4.6
setup slack, shift at SS (ps)             +1,271             +1,252
TNS                                       0                  0
placed cells / cell area (um2)            60,726 / 8,030.7   61,287 / 7,982.9
utilization, routed                       52.98%             52.81%
static IR drop at the bump array, worst   1.18% (VSS)        1.20% (VDD)
power at the workload (mW)                67.5               60.3
DRC, router markers                       0, 4               0, 4
wire length (um)                          359,217            371,083
========================================  =================  =================

The router markers of this table read 0 until run m1 read the route reports:
every layout of ``rmsc`` has four, M4 spacing in the 0.032 um slots between
stacked window banks, which the sign-off's DRC does not count
(``runs/markers.rst``).

The power figures are not alike: the workload run of release 1.1 ends with a
closing sequence of five small frames, which doubles its length (56.1 us
against 25.6 us) at a lower average activity.

The ECO repair reads about 3 ps more hold than extraction at FF, so it repairs
to 5 ps and keeps the start flops' clock skew by hanging the new flops under
new BUFx4f leaves rather than the tree's BUFx12f leaves.

Runs
----

Runs x1 to x5 brought the stage up on a trial copy (``build/eco-try``). Each
found one fault that the next fixed: a scan chain that could not be walked
through remapped logic (the new flops now join at the scan_out end), a leaf
that went over the 60 ps clock slew with 25 new sinks, data inputs taken ahead
of their port hold buffers (709 hold cells), and 4,374 swaps that shrank the
scan enable tree past the slew limit.

Run x6 was the first full sign-off of the ECO. It failed equivalence on 50
registers and the gate-level runs: repair in release 1.0 had inverted the
output of ``_050559_`` behind its kept name, and the plan had reused that net
by name. The plan now reuses a start net only where the layout's net carries
the same function on the random patterns, and a random check of all 8,909
registers of the final netlist against the patched synthesis found no
difference. x6 also found 299 start cells moved and taps that had lost their
FIXED status, hence wells without a tap, and twelve AHB-Lite inputs reached
without their port buffer. Start cells now stay locked through the stage and
keep their own status.

Run x7 passed every check but two: the frozen placement, on the 115 removed
cells, which ``signoff/rmsc_eco1.toml`` now lists with their reason, and the
record, which had no row for ``rmsc_eco1``. Run x8 recorded it.

Run r3 is the release run (``runs/release.rst``).
