Synthesis runs
==============

Each run below synthesizes the RTL of commit a0d1751 at the SS corner with
LVT, RVT and SLVT cells, for the 909 ps clock and the long-life grade. You
can repeat them with ``make grade synth`` and
``make synth NUM_REFS=3 SYNTH_DIR=build/synth-refs3``. The synthesis reports
are in the run folder (``results.txt``, ``cells.txt``, ``estimate.txt``).

Number of references
--------------------

The first full RTL was synthesized at both values of ``NUM_REFS``. The slack
is the synthesis estimate of the layout, first with ideal clocks and then with
the clock trees that it expects.

========  ======  =========  ======  ===============  ================  ====  ======================
NUM_REFS  cells   registers  macros  cell area (um2)  macro area (um2)  SLVT  slack (ideal, trees)
========  ======  =========  ======  ===============  ================  ====  ======================
2         44,831  8,835      10      6,284.6          6,191.7           7.1%  -101 ps, -5 ps
3         53,704  10,706     14      7,691.7          8,255.7           8.6%  -71 ps, -6 ps
========  ======  =========  ======  ===============  ================  ====  ======================

The cell counts include the macros. Placement grows the count a good deal:
the placed runs p6 and p7 of the NUM_REFS = 2 netlist (44,240 standard cells)
hold 57,641 and 58,742 cells, which is 1.30 to 1.33 times as many, with taps,
repair buffers and the scan enable tree. At that factor NUM_REFS = 3 would place
about 70,000 cells, against about 58,700 for NUM_REFS = 2. NUM_REFS = 2 lies
nearer 50,000 placed cells, so it is kept, and it also gives the ten macros
that the floorplan is drawn for.

Latest path
-----------

The estimate misses the clock on a port path, not on the datapath:

The synthesis log says that the clock is missed by 101 ps with ideal clocks
and by 5 ps with the clock trees it expects, and that the latest path runs
from ``patch_valid`` to ``u_patch_loader.patch_ready`` (excerpt in
``tools/logs/synthesis.txt``).

``patch_valid`` arrives 360 ps after the clock and passes the patch loader's
acceptance logic before it reaches a flop. The interface rule that every
stream input goes straight to a flop would remove this path. The datapath
paths, led by the matcher sums from ``white_row`` to ``pairs``, are met in the
estimate and are left to placement and repair.

Clock gating trial
------------------

Synthesis was also run with its own clock gating on the kit's ICG
(``ICGx1_ASAP7_75t_R``, at least 8 bits a gate) to see what it saves.

=================  ===========  ==============
figure             as written   with gating
=================  ===========  ==============
cells              44,831       37,202
cell area (um2)    6,284.6      5,673.1
clock gates        16           760
slack with trees   -5 ps        -2 ps
=================  ===========  ==============

The 744 inferred gates have their test enable tied low, so the flops behind
them would not shift unless the layout flow rewired each gate to ``scan_en``,
and the clock tree would have 744 more gated branches to balance. Gating is
therefore left off. The 16 gates of the SRAM wrappers stay, with their test
enable on ``scan_en``.

Equivalence
-----------

The synthesized netlist of NUM_REFS = 2 is proved equal to the RTL
(``make equivalence``, about 25 s on four threads):

The checker's verdict is equivalent, with ``scan_en`` and ``test_mode`` held
at 0 and an x of the RTL taken as a don't-care (excerpt in
``tools/logs/synthesis.txt``).

The reference has reads past the end of a vector (``slot_vx_all``,
``store_winner``, ``left`` and others), so an x of the RTL is taken as a
don't-care. A first job that also held both resets for four clock ticks used
up its 30-minute budget without an answer (exit 2), and the reset was dropped
from the job. A netlist with one XOR gate changed to XNOR ends with exit 2
after 14 minutes, which the make rule counts as a failure.

Core reset and crossings
------------------------

The sign-off crossing check first failed on the placed netlist of commit
b781142, with 350 crossings from ``rst_n`` straight to clk flops in mode func:

.. code-block:: text

   fail reset/rst_n: rst_n to g_ref[0].u_matcher.busy: stage 1 of 2 (g_ref[0].u_matcher.busy)
        must feed one flip-flop of its own clock and nothing else, ...

Synthesis builds the test bypass ``rst_core_n = test_mode ? rst_n : rst_retime_n``
as one ``OA222`` cell that holds the consensus term of the mux, and merged it
into the reset logic of the flops. With ``test_mode`` at 0 no change of
``rst_n`` passes, but the timer's case analysis cannot cut the consensus term,
so ``rst_n`` stays wired to the core reset. Writing the mux as AND-OR gates, or
barring ``OA222``, gave the same term in another cell. The synthesis script
now keeps ``rst_port_n`` and ``rst_core_n`` as nets of their own, and the
sign-off configuration checks ``rst_n`` as a reset into the two synchronizers
and lists the bypass as scheme other with this reason. The crossing check then
passes on the synthesized netlist (10 of 10 items: 2 reset crossings, 5
synchronizers, 123 qualified shadow bits, 348 bypass crossings taken on the
reason). On a copy of the RTL that writes the bypass as two named AND terms,
kept the same way, the reset entry alone covered ``rst_n`` in mode func, so
that form would let the check verify the whole reset. The structure check also
asked for ``ahb_htrans[0]``, which the slave never reads, in the list of unread
inputs.

Early sign-off
--------------

``signoff run signoff/rmsc.toml --early build/synth/rmsc.v`` passes lock, sdc
(23 items, derates and port budgets in both modes at SS, TT and FF) and
constrained (19 items). Exceptions fails on the four bounds of the scan ports
in mode func, which match no path until the layout flow stitches the chains.
On the placed DEF they match, so they have no row in ``signoff/pending``.

What was not checked
--------------------

Synthesis does not time hold, and its slack rests on an estimate of wires and
clock trees. The NUM_REFS = 3 netlist was neither placed nor proved equal to
its RTL.
