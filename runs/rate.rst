Block rate and patch latency
============================

The documents gave the DMA a patch latency bound of 512 cycles from a block's
first request to its last patch beat, turned it into a first-beat bound of
433 cycles with two references and 393 with three for gap-free beats, and
gave the rate beyond it as ``6 / (4 + L/256)`` of nominal, from the six slots
of the tile buffer. The benches judged the rate by the median of the block
intervals, and the three-reference latency run only where the last patch beat
landed within 512 cycles. With the first beat at 433 or 393 cycles a block
took 262.25 or 263.75 cycles on average, and the medians hid most of it.

The binding limit is the four patch slots, not the tile buffer. A slot is
held from its block's search end to its fill end, and a search waits at its
start for a free slot. The documents now derive the bound from that turn, and
the benches judge the mean block time against them.

Probe, run t1
-------------

Run t1 used local copies of the 1.2 and 2.0 benches, built in the simulator,
with display lines on the sequencer's ``search_go``, ``search_done``,
``fill_go`` and ``fill_done`` and on the DMA model's requests, patch beats,
``patch_ready`` waits and first Bayer beats. The copies are not kept. On the
workload case at the bound (first beat 408 cycles after the request with two
references, 362 with three) every block from the seventh of a row on gave the
same turn at both reference counts:

==============================================  ======
step                                            cycles
==============================================  ======
search, ``search_go`` to ``search_done``        250
to the acceptance of the first request          3
last patch beat to ``fill_go``                  3
``fill_go`` to ``fill_done``                    273
``fill_done`` to the next ``search_go``         1
patch latency ``L``                             494
total, four block times                         1,024
==============================================  ======

``patch_ready`` was low in 6 cycles of a block's patches with two references
and in 12 with three, while the fill read the patch buffer. Beyond the bound
each turn stayed ``L + 530`` cycles with ``L`` taken per block. Frames of 24
and 120 block columns, written by the model's workload generator, gave the
same block times from the ninth block of each row on, and a row start that
falls by one cycle per block column of the row (306, 294 and 198 cycles with
two references at 12, 24 and 120 columns).

The bench
---------

The patched benches of releases 1.2 and 2.0 now take the block time as the
mean interval between the first Bayer beats of neighbouring blocks of a row
from the ninth block on, and the patch latency ``L`` over the same blocks.
The DMA model offers a patch's first beat ``F`` cycles after the edge that
accepted its request, one cycle later than before for the same setting, so
that ``F`` is the documents' first-beat latency. The latency run runs the workload at the
documented bound and at 125, 225 and 425 cycles beyond it and fails above
256.00 cycles at the bound, or more than 1% above ``(L + 530) / 4`` beyond
it. The frozen benches of 1.0 and 1.1 are unchanged. ``tests/bench.rst``
(Rate) describes the checks.

Run t6 (``make rate-selftest``) ran both latency runs twice in the simulator,
in 17 s:

.. code-block:: text

   ERROR: rate at first beat 433: a block takes 262.25 cycles at the documented bound, more than 256
   ERROR: rate at first beat 558: a block takes 293.50 cycles, more than 1% above (L + 1024) / 6 = 277.58
   pass: eco2, two references, old figures (first beat 433, (L + 1024) / 6): BENCH FAIL, rate failures at 4 of 4 points, 0 other errors
   pass: eco2, two references, documented figures: BENCH PASS (exit 0), 4 points
   pass: refs3, three references, old figures (first beat 393, (L + 1024) / 6): BENCH FAIL, rate failures at 4 of 4 points, 0 other errors
   pass: refs3, three references, documented figures: BENCH PASS (exit 0), 4 points
   rate-selftest: 4 passed, 0 failed

Sign-off of the bench, runs t2 to t4
------------------------------------

The sign-off command's function checks and goals ran with ``--record`` on
the patched copies and the layouts of the working build, whose routed DEFs
equal those of the releases (``make start-def``, ``make refs3-def-check`` and
``make spares-def-check`` passed on it). Design, bench, coverage, mutants
and gatesim passed. The goals check fails in such a run, because the goals
of outline and frozen cells read figures that only the layout checks give. Of
its items, the block time goal passed.

===  =====================  ================================  =========================
run  configuration          latency run (F: L, mean block)    workload
===  =====================  ================================  =========================
t2   ``rmsc_eco2``          408: 494.0, 256.00                256.00 cycles a block,
                            533: 616.5, 287.25                ``L`` 388.0, row start 306
                            633: 716.5, 312.25
                            833: 914.8, 361.69
t3   ``rmsc_refs3``         362: 494.0, 256.00                256.00 cycles a block,
                            487: 615.0, 287.25                ``L`` 432.0, row start 466
                            587: 715.0, 312.25
                            787: 915.0, 362.25
t4   ``rmsc_refs3_spares``  as t3                             as t3
===  =====================  ================================  =========================

Coverage and mutants kept their release figures: 99.0% of lines and 98.1% of
branches with 29 of 30 and 18 of 20 mutants caught on ``rmsc_eco2``, and
98.9% and 98.0% with 29 of 30 and 20 of 20 on the other two. The twelve runs
of the 2.0 bench took 30.7 s in t3 and 27.4 s in t4, beside other work.

``--record`` renews only the figures that a run gives and keeps the others,
so the 25 rows of the three configurations whose figures the benches no
longer print (``bench_block_cycles_lat*`` and ``bench_block_mean_cycles*``)
were taken out of ``runs/signoff.csv`` by hand. Those of ``rmsc`` and
``rmsc_eco1``, whose benches are frozen, stay.

Whole sign-offs, runs t8 to t10
-------------------------------

On the same build, ``make signoff-eco2``, ``make signoff-refs3`` and
``make signoff-spares`` ran the whole sign-off and the own checks of each
layout on commit da1bd4f, one at a time:

===  =====================  =================  =======  ==============================================
run  configuration          verdict            minutes  besides
===  =====================  =================  =======  ==============================================
t8   ``rmsc_eco2``          SIGNOFF PASS (30)  18       mutants of the 1.2 lines: 36 of 36 killed
t9   ``rmsc_refs3``         SIGNOFF PASS (29)  28       mutants of the 2.0 lines: 47 killed, 20
                                                        equivalent, as before; bench 24.4 s
t10  ``rmsc_refs3_spares``  SIGNOFF PASS (30)  17       every own check of the spare layout; bench
                                                        25.9 s
===  =====================  =================  =======  ==============================================

The record check passed in each on the renewed rows (28 of 28 items), and so
did the goals, the block time among them. Setup and hold kept their release
figures (+24.8 and +4.6 ps, +26.4 and +4.6 ps, +31.3 and +0.8 ps). CI passed
on commit da1bd4f in 8 min 6 s (run ci14), with ``make rate-selftest``.

The sign-off's early run on the synthesized netlist of ``rmsc_refs3`` was
tried again in run t7 with signoff 1.6d. It still requires the four scan-port
exceptions to match a path before the chains are stitched, so its ``tool:``
row in ``signoff/pending`` stays, and the early run on the placed DEF stands
in.

Row start and allowance, run t5
-------------------------------

Run t5 (``make row-start``) wrote frames of 120 block columns and two block
rows with the model and ran the workload of each bench on them:

==========  ======================  ==========================  ===================================
references  row start, prompt DMA   row start, first beat 300   last first beat within 33,950.6
==========  ======================  ==========================  ===================================
2           198 cycles (0.64%)      207 cycles                  510 (``L`` 593.0, 33,942 cycles)
3           358 cycles (1.17%)      414 cycles                  459 (``L`` 587.2, 33,927 cycles)
==========  ======================  ==========================  ===================================

A row of 120 blocks may take 33,950.6 cycles at 1.1 GHz and 60 frames a
second of both cameras. One cycle more of first-beat latency takes it to
33,971 cycles with two references (``L`` 594.0) and 33,956 with three
(``L`` 588.2).

Documents
---------

===========================================  ===========================  ==================================
figure                                       before                       now
===========================================  ===========================  ==================================
bound on ``L`` for full rate                 512 cycles                   494 cycles, both reference counts
first beat, gap-free, two references         433 cycles                   408 cycles
first beat, gap-free, three references       393 cycles                   362 cycles
block time beyond the bound                  ``256 (4 + L/256) / 6``      ``(L + 530) / 4``
10% allowance spent, two references          ``L`` = 674                  ``L`` near 593, with the row start
10% allowance spent, three references        ``L`` = 649                  ``L`` near 587, with the row start
row start, two references                    about 320 cycles; 1.27%      198 cycles, 0.64% of the row
row start, three references                  480 cycles, 1.6%; 1.81%      358 cycles, 1.17% of the row
===========================================  ===========================  ==================================

The 1.27% and 1.81% of the README came from the own start-up check, which
shares the workload frame's own start and end among its 8 row starts. That
check is unchanged and is now given as a bound beside the row start.

Not checked
-----------

- The rate is checked on the workload case alone, with gap-free patches and
  prompt outputs. The row start and the allowance come from frames of 120
  columns that ``make row-start`` writes, which CI does not run.
- The turn of a patch slot comes from the probe of run t1, whose copies are
  not kept. The benches check its sum, not its parts.
