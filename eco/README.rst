Functional ECOs
===============

Releases 1.1 and 1.2 of ``rmsc`` are functional ECOs, each on the routed
database of the release before it:

=======  ===============================================  ============  ==========================================
release  change                                           starts from   patch sets, in the order applied
=======  ===============================================  ============  ==========================================
1.1      FRAME_CYCLES at 0x028 (24 bits), REVISION 1,     release 1.0   ``eco/*.patch``
         fix of finding E1 of ``doc/design_review.rst``
1.2      FRAME_CYCLES widened to 32 bits, REVISION 2      release 1.1   ``eco/*.patch``, then
         (finding E2)                                                   ``eco/release-1.2/*.patch``
=======  ===============================================  ============  ==========================================

Release 1.0 stays as it was: ``rtl/``, ``tb/``, ``design.json``,
``constraints/`` and the flow scripts of release 1.0 are unchanged, so
``make`` still rebuilds the 1.0 layout. ``make start-def`` compares the
rebuilt routed DEFs of releases 1.0 and 1.1 with those of their release runs
(``runs/rebuild_1.0.txt`` and ``runs/rebuild_1.1.txt``).

Patches
-------

Each patch set edits a copy of the frozen sources in ``build/eco1/src`` (1.1)
or ``build/eco2/src`` (1.2). The 1.2 copy takes the 1.1 set first.

======================================  ================================================================
patch                                   changes
======================================  ================================================================
``rtl.patch``                           ``rmsc_cdc.v`` (cycle count, held count, queued frame, report
                                        flag), ``rmsc_regs.v`` (FRAME_CYCLES, REVISION), ``rmsc.v``
``tb.patch``                            ``rmsc_tb.sv`` and ``rmsc_dma.sv`` (the checks of release 1.1)
``fourstate.patch``                     the ID value of the four-state reset bench
``design.patch``                        ``design.json`` pointing at the patched RTL and testbench
``release-1.2/rtl.patch``               the count, the held count, FRAME_CYCLES and the wire between
                                        them at 32 bits, REVISION 2
``release-1.2/tb.patch``                the testbench checks of release 1.2, the DMA model's first
                                        patch beat exactly at ``+patch_latency`` and the rate checks
                                        of the workload and latency runs (``tests/bench.rst``, Rate)
``release-1.2/fourstate.patch``         the ID value of release 1.2
``release-1.2/design.patch``            ``design.json`` pointing at the 1.2 copy
======================================  ================================================================

The reference model needs no change, because it predicts the streams and not
the registers.

Building an ECO
---------------

One set of make rules (``eco.mk``) and one ECO stage (``flow/eco.tcl``) serve
both releases. A release names its start layout, that layout's scan chain
report, its patch sets, the prefix of its new cells and nets (``eco1_``,
``eco2_``) and its settings (``flow/eco_settings.tcl``,
``flow/eco2_settings.tcl``). The targets carry the release's name:

======================  ==============================================================================
target                  result
======================  ==============================================================================
``eco2-src``            the patched copy
``eco2-synth``          ``build/eco2/synth/rmsc.v``, the patched RTL synthesized with the script of 1.0
``eco2-plan``           ``build/eco2/plan.tcl``: the changed and new registers and the cells of their
                        fan-in cones down to registers, ports and the start layout's own logic
                        (``scripts/eco_plan.py``)
``eco2-place``          ``flow/eco.tcl`` on the start database: the cones copied in, the cells that
                        drive nothing removed, new cells legalized around the locked start cells, new
                        flops as scan flops under leaf buffers of their own and appended to the ends of
                        their clock's chains, repair of the new logic, all with incremental global
                        routing
``eco2-route``          detailed routing of the nets without wires (``flow/eco_route.tcl``)
``eco2-finish``         fill and hand-off files, with the finish stage of release 1.0
``eco2``                ``build/eco2/pnr/final.gds``
``signoff-eco2``        the sign-off command on ``signoff/rmsc_eco2.toml``, the own checks of the
                        layout, the equivalence checker, the unit, crossing and mutant checks
======================  ==============================================================================

The ``eco1-*`` targets do the same for release 1.1, and ``make signoff`` runs
all three releases. A change to the shared stage must leave the 1.1 DEF as it
was: ``make start-def`` fails otherwise.

A register has changed when its next state differs between the two
netlists on any of 16,384 uniform random patterns or of four sets in which
each leaf is drawn mostly 1 or mostly 0, or when it reads a new register. The
skewed sets and the rule on new registers were added for release 1.2. Its
change to the low 24 bits of the count shows only where those bits are all
1, which a uniform pattern reaches at most once in 16 million, so uniform
patterns alone found 10 changed registers where there are 34. Both rules
leave the plan of release 1.1 unchanged. A cell of the start layout is reused only where its
net carries the same function on every set. The equivalence checker and the
sign-off's equivalence check then prove the final netlist against the patched
RTL.

Release 1.1 gave area back by swapping cells with setup slack to a smaller
size, down to 52.7% utilization. Release 1.2 gives area back only past 53%,
which its new logic does not reach, so that it resizes no start cell for
area.

The 1.0 database has no spare cells, so each ECO changes every layer from the
cells up. Neither is a metal-only ECO.

Release 2.0
-----------

Release 2.0 is not an ECO. Its level ``rmsc_refs3`` is a new implementation
of release 1.2's RTL with three references and register clock gating, so its
patch set in ``eco/release-2.0`` is applied after those of releases 1.1 and
1.2 to a copy in ``build/refs3/src`` (``refs3.mk``), and the copy is
synthesized and laid out from the start with the settings of the level.

===============================  ================================================================
patch                            changes
===============================  ================================================================
``release-2.0/rtl.patch``        ``NUM_REFS`` = 3, the register gates in 15 units, the new bank
                                 ``rmsc_gated_register.v``, free entries decoded from flops in the
                                 tile loader, the patch loader and the packers
``release-2.0/tb.patch``         the reference count as the define ``TB_NUM_REFS``, the mixes, each
                                 reset alone at three references, the D2 sweep, the case
                                 ``last_pass``, the first-beat bound of 362 cycles
``release-2.0/fourstate.patch``  ID 0x524D0023 in the four-state reset bench
``release-2.0/design.patch``     ``design.json`` pointing at the copy, with the bench define, the
                                 cases of ``tests/cases/refs3`` and the run switches
===============================  ================================================================

Release 2.1
-----------

Release 2.1 has no RTL change. It adds 72 groups of spare cells to the routed
database of release 2.0 (``make spares``, ``flow/spares.tcl``), and its
configuration ``signoff/rmsc_refs3_spares.toml`` holds every cell of 2.0 where
it was. The groups are described in ``doc/spec.rst`` (Spare cells), and the
hand-off of 2.1 lists every spare cell in ``spares/spare_inventory.csv``.

Taking spares into use
~~~~~~~~~~~~~~~~~~~~~~

A metal-only change of ``rmsc_refs3`` rewires spare cells and adds none. Its
base is the routed DEF of release 2.1 as released, which ``make signoff``
checks by its checksum, and its ``[frozen]`` table keeps ``base_layers``,
ports, pins, pin order and outline against that DEF. You make one as
follows:

1. Apply the RTL change as a patch set in ``eco/`` to a copy, synthesize the
   copy and list the changed registers' cones, as for releases 1.1 and 1.2.
2. Pick the spares from the inventory in the groups nearest to the registers
   that change. Every group holds two scan flops, a clock gate, four
   inverters, two buffers, four NAND2, four NOR2, two AOI22, two OAI22 and two
   XOR2.
3. Rewire only signal pins. A logic spare leaves its tie net for the new
   logic. A spare flop keeps CLK, SE and SI as they are and takes D from
   its tie net, and its QN net gains the new loads beside the next flop of
   its chain, so the chain lengths do not change. The flop gives only QN, so
   a true value needs a spare inverter. A spare
   gate keeps CLK and SE and takes ENA and GCLK. The flop or flops behind a
   used gate move to GCLK.
4. Route only the changed nets: incremental global routing around the edits,
   the wires of each touched net destroyed, then detailed routing. No fill or
   cell may move, so a hold miss can be mended only with spare buffers.
5. Prove the final netlist equal to the patched RTL, and sign off with a new
   configuration whose ``[frozen]`` table starts from the checked DEF of 2.1.

A change whose logic does not fit the groups near its registers cannot be
made in metal.
