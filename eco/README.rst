Release 1.1 ECO
===============

Release 1.1 of ``rmsc`` adds the FRAME_CYCLES register at 0x028, sets REVISION
(ID bits 7..4) to 1, and fixes the loss of a frame-done event found by the
review of the change (finding E1 of ``doc/design_review.rst``). It is built as
a functional ECO on the routed database of release 1.0, which stays as it was:
``rtl/``, ``tb/``, ``design.json``, ``constraints/`` and the flow scripts of
release 1.0 are unchanged, so ``make`` still rebuilds the 1.0 layout, and
``make start-def`` compares its routed DEF with the one built from release
1.0's commit (``runs/rebuild_1.0.txt``).

Patches
-------

``make eco-src`` copies the frozen sources to ``build/eco1/src`` and applies
these patches to the copy:

=====================  ================================================================
patch                  changes
=====================  ================================================================
``rtl.patch``          ``rmsc_cdc.v`` (cycle count, held count, queued frame, report
                       flag), ``rmsc_regs.v`` (FRAME_CYCLES, REVISION), ``rmsc.v``
``tb.patch``           ``rmsc_tb.sv`` and ``rmsc_dma.sv`` (the checks of release 1.1)
``fourstate.patch``    the ID value of the four-state reset bench
``design.patch``       ``design.json`` pointing at the patched RTL and testbench
=====================  ================================================================

The reference model needs no change, because it predicts the streams and not
the registers.

Building the ECO
----------------

======================  ==============================================================================
target                  result
======================  ==============================================================================
``eco-synth``           ``build/eco1/synth/rmsc.v``, the patched RTL synthesized with the script of 1.0
``eco-plan``            ``build/eco1/plan.tcl``: the registers whose next state changed (found by
                        simulating both netlists' cones on 16,384 random patterns), the new registers,
                        and the cells of their fan-in cones down to registers, ports and the
                        start layout's own logic (``scripts/eco_plan.py``)
``eco-place``           ``flow/eco.tcl`` on ``build/pnr/final.odb``: the cones copied in, the cells that
                        drive nothing removed, new cells legalized around the locked 1.0 cells, new
                        flops as scan flops under leaf buffers of their own and appended to a chain of
                        their clock, repair of the new logic, and cells with setup slack swapped to a
                        smaller size in place to keep the utilization band, all with incremental
                        global routing
``eco-route``           detailed routing of the nets without wires (``flow/eco_route.tcl``)
``eco-finish``          fill and hand-off files, with the finish stage of release 1.0
``eco``                 ``build/eco1/pnr/final.gds``
======================  ==============================================================================

The 1.0 database has no spare cells, so the ECO changes every layer from the
cells up. It is not a metal-only ECO.

``make signoff`` builds both releases, runs ``signoff/rmsc.toml`` and
``signoff/rmsc_eco1.toml`` one after the other, and runs the own checks on
both layouts. For release 1.1 these add the equivalence of the final netlist
with the patched RTL, the unit and crossing checks of ``tests/eco1`` and the
mutants of the new RTL lines (``tests/bench.rst``).
