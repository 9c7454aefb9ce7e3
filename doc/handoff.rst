Mudstone-RMSC hand-off
======================

The hand-off of ``rmsc`` holds the routed layout, its views and constraints,
and the reports behind the figures of ``doc/integration.rst``. You build it
with ``make signoff`` and then ``make handoff``, which gathers every item into
``build/handoff/`` and lists each file with its checksum in ``MANIFEST``.
``make handoff`` fails when the sign-off output is missing or judged another
layout. Nothing in the folder is committed.

The hand-off is release 1.2, the second ECO's layout in ``build/eco2``,
with the sign-off output of ``signoff/rmsc_eco2.toml``. ``make handoff-1.1``
and ``make handoff-1.0`` gather the same items of releases 1.1 and 1.0 into
``build/handoff-1.1/`` and ``build/handoff-1.0/``. ``make handoff-2.0``
gathers the same items of ``rmsc_refs3`` from ``build/refs3`` and the output
of ``signoff/rmsc_refs3.toml`` into ``build/handoff-2.0/``, and
``make view-check-2.0`` checks its views. ``make handoff-2.1`` gathers the
items of release 2.1 from ``build/spares`` and the output of
``signoff/rmsc_refs3_spares.toml`` into ``build/handoff-2.1/``, with the spare
inventory as one more item, and ``make view-check-2.1`` checks its views. The
files keep the names of ``rmsc``, whose module name the derivative keeps.

Items
-----

The items of release 2.1 come from the release run r7, built from a clean
checkout with an empty ``build/`` (``runs/release.rst``): 82 files, the spare
inventory among them, with the pin order checked and the views within 2.6 ps
of the block at SS and 4.0 ps at FF. The items of release 2.0 come from the
release run r5, built from a clean
checkout with an empty ``build/`` (``runs/release.rst``): 81 files, with the
pin order checked and the views within 2.6 ps of the block at SS and 4.0 ps at
FF. Those of release 1.2 come from run r4, those of release 1.1 from run r3
and those of release 1.0 from run r1.

====================================  =========================================  ======================================
item                                  file in ``build/handoff/``                 built by
====================================  =========================================  ======================================
routed database and DEF               ``layout/final.odb``, ``final.def``        ``make eco2``
GDS, cells merged, no metal fill      ``layout/final.gds``                       ``make eco2``
abstract LEF                          ``views/rmsc.lef``                         ``make handoff``
Liberty of mode ``func``, SS, TT, FF  ``views/rmsc_{ss,tt,ff}.lib``              ``make handoff``, one corner a session
netlist without taps, fill and decap  ``netlist/rmsc.v``                         ``make handoff``
netlist with every cell and supply    ``netlist/rmsc_physical.v``                ``make handoff``
SPEF                                  ``parasitics/rmsc.spef``                   ``make eco2``
SDC of each mode and corner           ``sdc/rmsc_{func,shift}_{ss,tt,ff}.sdc``   ``make handoff``
grade set-up script and its derates   ``grade/rmsc_grade.tcl``, ``derates.txt``  ``make grade``
pin order, checked                    ``pins/pin_order.txt``                     ``make handoff``
timing of each mode and corner        ``timing/summary.txt``, ``timing/*/``      ``make handoff``
port groups against their budgets     ``timing/port_groups.txt``                 ``make handoff``
views against the block               ``view-check/func_{ss,ff}.txt``            ``make view-check``
sign-off figures                      ``signoff/report.txt``                     ``make signoff``
static IR of each rail, drop map      ``signoff/ir/``, ``drop_map.png``          ``make signoff``
power at the workload                 ``signoff/power/``                         ``make signoff``
clock trunk by layer                  ``signoff/trunk.txt``                      ``make handoff``
routed utilization                    ``signoff/utilization.txt``                ``make handoff``
SLVT share of the routed netlist      ``signoff/slvt.txt``                       ``make handoff``
spare cells of release 2.1            ``spares/spare_inventory.csv``             ``make spares-checks``
====================================  =========================================  ======================================

The kit has one set of extraction rules, so one SPEF serves all three
corners. The SDC files are written by the timer with the port budgets already
referenced to one register's clock pin in each domain, so you can read them
in any timer with the netlist and the SPEF. The project's own constraint files
(``constraints/``) need the sign-off command's SDC procedures to read.

The pin order is read from the routed DEF and checked against the port tables
of ``doc/interface.rst`` and the pin sides and layers of
``doc/integration.rst``. ``make handoff-selftest`` and
``make view-check-selftest`` show both checks failing on damaged inputs.
