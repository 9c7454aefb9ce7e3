Release 2.1: the spare stage
============================

Release 2.1 adds spare groups to the routed database of release 2.0
(``build/refs3/pnr/final.odb``, DEF MD5 f94ebf7b1855b889c7a414c73499e3fe) in a
stage of its own (``flow/spares.tcl`` with ``flow/spare_settings.tcl``,
``make spares-finish`` into ``build/spares/``), routes the changed nets
incrementally and finishes with the stages of ``rmsc_refs3``. The runs below
decided how a spare flop takes its clock and scan enable. They are the rows
k1 to k3 of ``runs.csv``; k1 and k2 ran on working copies of the stage before
commit ffbbece, k3 is the stage of that commit. Each ran on the working build,
with the routed database of 2.0 as its start, eight threads.

The group (``doc/spec.rst``, Spare cells) and the placement were the same in
the three runs: 72 groups of 25 cells, 57 on a grid of 10 x 6 points at 23.8 x
23.1 um over the rows that hold logic and 15 beside the tall macros where a
logic cell was still beyond 23 um of every group; 1,800 cells, 178.5 um2.

k1: nearest leaf, ties left to the repair
-----------------------------------------

Each spare flop and clock gate took the ungated leaf net of ``clk`` whose
driver lay nearest, and the tie nets were left open to the repair commands.
The repair saw the tie cells as drivers of long nets and put 2,736 buffers
behind them, and 93 pins ended over their transition limit. Its database
was not taken further.

k2: least-slew leaf, tie nets kept
----------------------------------

The tie nets were set dont_touch, so the repair left them alone, and each
spare took the leaf with the least slew within 25 um. That took the buffers
behind the ties away, but 11 clock pins read more than 60 ps, and some
``scan_en`` nets that took spare loads read more than 120 ps. Nothing in the
choice kept neighbouring groups off the same leaf, which is the cause that k3
addresses. Its database was not taken further.

k3: leaves chosen by driver, with a cost per load
-------------------------------------------------

The stage of commit ffbbece picks a spare's clock leaf among the leaves whose
driver lies within 25 um of the group (1.5, 2 and 3 times that if none does),
at the leaf's slew plus 20 ps for each group that already takes it plus 0.3 ps
for each um of distance. The scan enable comes from the ``scan_en`` tree in the
same way, from a buffer, inverter or hold buffer of drive x2 or more. The
estimate before routing had three clock pins at 60.35 ps, all in group g45,
and the finish stage found no slew violation after routing and extraction.
64 clock leaves and 72 ``scan_en`` nets took spare loads (the stage's log in
run r6, which ran the stage of the same commit). The hold repair added 34
buffers (33 HB1xp67, one HB2xp67) and moved no cell. It aims at 5 ps of hold
margin (``spare_hold_margin``) and left 5.1 ps by the flow's estimate before
routing, but the flow's timer read 2.1 ps at FF after the incremental route,
and the sign-off 0.8 ps (below), so most of the margin went in the route.

.. code-block:: text

   spares: grid of 10 x 6 at 23.8 x 23.1 um, 57 groups on it
   spares: 15 groups added where the grid leaves logic out of reach
   spares: 64 leaf nets of clk and 72 of scan_en take the spare flops and gates
   spares: 64 clock leaves with spare loads, 3 pins over a limit
   spare_edit: setup WNS 22.8 ps, TNS 0.0 ps, hold WNS -10.9 ps, TNS -26.1 ps, 74196 cells, 9967.2 um2
   spare_repaired: setup WNS 22.8 ps, TNS 0.0 ps, hold WNS 5.1 ps, TNS 0.0 ps, 74230 cells, 9969.1 um2
   spares: 1834 cells added, 34 of them by repair
   route: 0 antenna violations, 6 routing markers
   finish: 0 wiring faults, 0 antenna violations, 6 routing markers
   final: setup WNS 26.6 ps, TNS 0.0 ps, hold WNS 2.1 ps, TNS 0.0 ps, 74230 cells, 9969.1 um2

These lines are from the stage's log in run r6. The own checks of k3, which
r6 repeated with the same results:

==============================================  =======================================
check                                           result on k3
==============================================  =======================================
largest distance to a group's centre            23.52 um (limit 25 um)
groups, spare cells, area                       72, 1,800, 178.5 um2 (1.79% of cells)
routed utilization                              52.83% (52.32% before)
cells moved, removed                            0, 0
fill changed                                    only in 892 gaps of new cells
flops on a chain once                           10,948 of 10,948 (144 spares)
chain lengths, ``clk``                          710 to 721 (707 to 708 before)
scan shift                                      16 chains, 1,536 bits, 0 wrong
trunk                                           99.1% on M6/M7, 0 buffers after a gate
SLVT share                                      9.54% of 74,230 cells
equivalence, stripped copy against synthesis    equivalent (1,800 spares, 72 chain
                                                flops rewired, 11 hold buffers dropped)
==============================================  =======================================

The hold estimate of the flow (2.1 ps at FF) is that of the layout's timer;
the sign-off figure is below.

Before and after
----------------

Both columns come from run r6, which built 2.0 and 2.1 from a clean checkout
of 7bb47ea and signed off each (``runs/release.rst``): the sign-off reports of
``rmsc_refs3`` and ``rmsc_refs3_spares`` and the own checks of each layout.
Power, leakage and the IR drop are the sign-off's estimates on abstract SRAM
models, power at the workload at TT. The release run r7 gave the same
figures for both, the bench's time aside.

==============================================  ====================  ====================
figure                                          2.0 (r6)              2.1 (r6)
==============================================  ====================  ====================
setup slack, func at SS / TT / FF (ps)          +26.4 / +197 / +257   +31.3 / +206 / +260
hold slack, func at SS / TT / FF (ps)           +20.2 / +12.7 / +4.6  +15.4 / +10.3 / +0.8
setup slack, shift at SS (ps)                   +1,366                +1,367
routed cells                                    72,396                74,230
cell area (um2)                                 9,788.7               9,969.1
routed utilization                              52.32%                52.83%
SLVT share                                      9.78%                 9.54%
clock transition, worst at TT (ps)              33.5                  42.6 (``spare_g45_flop0/CLK``)
clock skew (ps)                                 34.1                  42.0
static IR drop, VDD / VSS                       1.01% / 0.96%         1.01% / 1.13%
power at the workload (mW)                      70.45                 70.86
leakage (mW)                                    1.8800                1.8801
clock power (mW)                                4.93                  5.12
wire length (um)                                506,428               509,204
router markers (finish stage)                   6                     6
==============================================  ====================  ====================

The spares add 0.41 mW (0.6%) at the workload, mostly in the clock (0.19 mW)
and the flops (0.19 mW), since the 144 spare flops and 72 spare gates are
clocked; their logic inputs are tied, so the 1,656 logic cells add switching
on no net. Leakage grows by 0.16 uW, since the cells are of flavour R.

Hold at FF falls from +4.6 ps to +0.8 ps. The worst path of 2.1 ends at the
write data of the third patch buffer (``u_patch_loader.data0[16]`` to
``g_patch[2].u_patch_buffer.u_ram/wd_in[16]``), which the flow's timer read at
+2.1 ps after the stage's hold repair. The sign-off notes that paths touching
the SRAMs are estimates, since their timing views are typical only. The
target (hold at FF not below 0) holds, but the margin is small; it is listed
among the open items of the README. Setup at SS reads +31.3 ps on another
worst path (``g_ref[1].u_matcher.white_row[41]`` to ``pairs[206]``); the input
path that was worst in 2.0 (``wpl_ready`` to ``wpl_valid``) is no longer the
worst, and no run looked into why.
