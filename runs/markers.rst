Router markers at the window banks
==================================

The window banks of ``rmsc`` are register-file macros (``fakeregfile_64x64``,
8.360 x 28.000 um) stacked in columns of three, two columns in releases 1.0 to
1.2 and three in ``rmsc_refs3``. The router's checker, which the route, ECO
route and finish stages run last, finds one M4 spacing marker between every
two banks of a column. That makes 4 markers in each layout of ``rmsc`` and 6 in
``rmsc_refs3``, while the sign-off's DRC counts none.

Run m1 read these markers from the reports of the working build on commit
bc7719b. No stage was rerun. The routed DEFs in the build are those of the
releases:

=======  ===============================  ================================
release  DEF                              MD5
=======  ===============================  ================================
1.0      ``build/pnr/final.def``          1776b70684e85175883db74522eccb04
1.1      ``build/eco1/pnr/final.def``     cd24f5bcabc250bbd16856c9115a1b52
1.2      ``build/eco2/pnr/final.def``     687da86814d27d9079306ef2c588d6ef
2.0      ``build/refs3/pnr/final.def``    f94ebf7b1855b889c7a414c73499e3fe
=======  ===============================  ================================

The sign-off runs in ``build/signoff/rmsc``, ``rmsc_eco1``, ``rmsc_eco2`` and
``rmsc_refs3`` list these same DEFs among their inputs.

Reports
-------

``route_drc.rpt`` and ``final_drc.rpt`` hold the same markers in every level,
and the ECO routes of 1.1 and 1.2 leave those of 1.0 as they were. The lines
below are from the route log and report of 1.0 and, last, from the finish log
of ``rmsc_refs3``:

.. code-block:: text

   route: 0 antenna violations, 4 routing markers
   Violations left: 4 Metal Spacing on M4.
     1 at ( 73.81 65.15 ) - ( 81.97 65.18 ): pins or wires hemmed in by obstructions or supply wires
   violation type: Metal Spacing
       srcs: inst:g_window\[1\].u_bank.u_bank inst:g_window\[2\].u_bank.u_bank
       bbox = (73.8100, 65.1520) - (81.9700, 65.1840) on Layer M4
   finish: 0 wiring faults, 0 antenna violations, 6 routing markers

Bank n below is ``g_window[n].u_bank.u_bank``. Every marker is a Metal Spacing
marker on M4 and names two banks and no net. Locations are in um.

==============  =====================================  ==================  ====================
level           location                               objects             cause
==============  =====================================  ==================  ====================
1.0, 1.1, 1.2   (73.810, 65.152) (81.970, 65.184)      banks 1 and 2       0.032 um slot
1.0, 1.1, 1.2   (73.810, 93.184) (81.970, 93.216)      banks 0 and 1       0.032 um slot
1.0, 1.1, 1.2   (109.234, 65.152) (117.394, 65.184)    banks 4 and 5       0.032 um slot
1.0, 1.1, 1.2   (109.234, 93.184) (117.394, 93.216)    banks 3 and 4       0.032 um slot
2.0             (45.190, 82.672) (53.350, 82.704)      banks 1 and 2       0.032 um slot
2.0             (45.190, 110.704) (53.350, 110.736)    banks 0 and 1       0.032 um slot
2.0             (83.314, 82.672) (91.474, 82.704)      banks 4 and 5       0.032 um slot
2.0             (83.314, 110.704) (91.474, 110.736)    banks 3 and 4       0.032 um slot
2.0             (121.492, 82.672) (129.652, 82.704)    banks 7 and 8       0.032 um slot
2.0             (121.492, 110.704) (129.652, 110.736)  banks 6 and 7       0.032 um slot
==============  =====================================  ==================  ====================

Cause
-----

In releases 1.x the banks sit at x 73.710 (mirrored) and 109.134, and in
``rmsc_refs3`` at x 45.090, 83.214 and 121.392 (all mirrored). Their lower
edges lie at y 93.216, 65.184 and 37.152 in 1.x and at 110.736, 82.704 and
54.672 in ``rmsc_refs3``, a pitch of 28.032 um. The macro scripts
(``flow/macros.tcl``, ``flow/refs3_macros.tcl``) stack each bank with its top
at the bottom of the one above, and ``put_macro`` then snaps the origin down
to the 0.048 um M4 track grid. A bank is 28.000 um tall, which is not a whole
number of tracks, so each bank below the first drops 0.032 um and leaves a
slot of that height under the bank above.

The abstract blocks M4 over 8.160 x 28.000 um of each bank (the LEF's OBS,
0.1 um in from the sides and flush with the top and bottom). The tech LEF sets
``USEMINSPACING OBS OFF``, so the checker takes an obstruction at its drawn
width, and the M4 spacing table asks 0.072 um next to any shape 0.025 um wide
or wider. The slot is 0.032 um, above the plain M4 spacing of 0.024 um but
under the 0.072 um for wide shapes. Each marker box is the slot itself, the
overlap of the two obstructions across it.

Nothing else lies in the slots. The flow's GDS of each level holds no shape on
M1 to M4 in any marker box, and only signal wires on M5 and M6 cross over
them. No pin is involved either. The nearest are the VSS strips of the two
banks (LEF y 27.696 to 27.792 and 0.048 to 0.144), 0.288 um apart. The
router's note about pins or wires hemmed in does not fit these markers. Its
optimisation iterations end at 0 violations, and only the full check after
them counts the markers, as neither shape belongs to a net that it routes.

The cause was confirmed on two banks alone in an empty block, stacked at
several gaps and checked by the router's checker with the same LEFs:

=====================================  =====================
gap between the banks (um)             markers
=====================================  =====================
0 (abutted)                            0
0.016                                  4, on M1 to M4
0.032, 0.064, 0.071                    1, on M4
0.072, 0.080, 0.128                    0
0.032, M4 obstruction taken out        0
=====================================  =====================

Why the sign-off's DRC counts none
----------------------------------

The sign-off's deck checks the GDS, and the two obstructions are not in it. The
three SRAM masters have no layout. The flow's GDS merge leaves them empty
(``build/pnr/gds.log``), and the sign-off draws them from their LEF pins alone
(the notes of its ``drc`` check in ``report.json``):

.. code-block:: text

   gds: 251 cells from the kit, 3 left empty (fakeram_256x128 fakeram_256x64 fakeregfile_64x64)
   black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64, fakeregfile_64x64
   the deck ran on 62 of the die's 308 windows; --seed draws others

The deck has no spacing rule that grows with width on M4. Its rule M4.S.1
asks 24 nm, and M4.W.2 limits M4 to 480 nm across, so a 28 um block of M4
could not be drawn at all. The obstruction is a routing abstraction and not
mask metal.

The deck also runs on a drawn sample of windows, 62 of 308 for each layout of
``rmsc`` and 80 of 400 for ``rmsc_refs3``. One of the ten marker boxes lay in
a window that ran. In 1.0, 1.1 and 1.2 a window (54, 53 and 52) covered the
west slot at y 65.15 from x 77.87 to 81.97, and on M4 it held only the two VSS
strips at y 64.848 to 64.944 and 65.232 to 65.328, which the deck passes. No
window of ``rmsc_refs3`` reached any of its six slots.

The sign-off's routing check reports ``rules: 0 violations`` for all four
layouts. The README's 0 for releases 1.x agrees with that figure, and its 6
for release 2.0 with the flow's count.

Mending
-------

The markers cannot be cleared in the released layouts. The bank origins are
FIXED in the released DEFs, and moving any bank changes the DEF, so the flow's
logs of every rebuild of these releases will go on counting 4 and 6. An
abstract with the M4 obstruction pulled back from the top and bottom edges
would clear the count without a change to the DEF, but it changes the view
that the layouts were routed on and needs the register file's real edge
metal, which is not known.

For a future layout, both macro scripts should stack the banks with a
clearance of at least 0.072 um before the snap. With the origin at
``$y - $bank_height - 0.072`` snapped down to the track grid, the pitch becomes
28.080 um (585 tracks) and the slot 0.080 um, which the checker passes. Each
column grows by 0.096 um. Abutting the banks also clears the checker, but the
lower banks of a column would then sit 0.032 and 0.016 um off the M4 tracks
on which ``put_macro`` places every macro.

The README row should read:

.. code-block:: text

   | DRC, LVS, router markers | none | 0, pass, 6 (`runs/markers.rst`) | 0, pass, 4 | 0, pass, 4 | 0, pass, 4 |

Unchecked
---------

- No layout of the register file exists, so it is unknown whether a real
  bank's M4 at its top and bottom edges would keep 0.072 um across a 0.032 um
  slot.
- The sign-off was not rerun with another seed, so the deck has not looked at
  nine of the ten slots.
- The clearance of 0.072 um was tried on two banks in an empty block only, not
  on a layout through routing and sign-off.
- How the sign-off's routing check arrives at 0 was not examined.
