Release run
===========

Release 1.0 of ``rmsc`` is commit 77825f1. Run r1 built it from a clean
checkout of that commit with an empty ``build/``, in one command each:

.. code-block:: text

   make signoff     28 min 34 s, from synthesis to the project's own checks
   make handoff     1 min 38 s
   signoff run signoff/rmsc.toml --release --out build/signoff/rmsc-release

The layout came out byte for byte the same as that of run c19
(``runs/closure.rst``), and every sign-off figure but the simulation time
agreed with the figures that c19 recorded in ``runs/signoff.csv``.

Results
-------

=====  ===============  ======  ======  =======  ========  ===  ========  ======  ======
run    stage            WNS ps  TNS ps  hold ps  overflow  DRC  area um2  cells   util
=====  ===============  ======  ======  =======  ========  ===  ========  ======  ======
r1     whole sign-off   23.3    0.0     4.7      18        0    8,030.7   60,726  52.98%
=====  ===============  ======  ======  =======  ========  ===  ========  ======  ======

WNS and hold are the sign-off's worst setup at SS and worst hold at FF over
both modes. Overflow counts the gcell edges over the adjusted capacity at
global routing, none of them short of tracks. DRC is the sign-off deck's
count. The flow's own stages read:

.. code-block:: text

   floorplan: die 214.704 x 134.190 um (1.6000:1), core 210.384 x 129.870 um, 481 rows of 3896 sites
   place: setup WNS 35.8 ps, TNS 0.0 ps, hold WNS -2.4 ps, 59650 cells, 7881.7 um2
   cts: setup WNS 14.1 ps, TNS 0.0 ps, hold WNS 5.2 ps, TNS 0.0 ps, 60646 cells, 8025.5 um2
   groute: 0 gcell edges short of tracks, 18 over the adjusted capacity
   final: setup WNS 18.2 ps, TNS 0.0 ps, hold WNS 5.4 ps, TNS 0.0 ps, 60726 cells, 8030.7 um2

Sign-off lines
--------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 330 s
   PASS  ir           2 of 2 items passed, 857 s
   PASS  drc          3 of 3 items passed, 913 s
   PASS  lvs          7 of 7 items passed, 557 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup/func/SS 0.023269 ns (at least 0), g_ref[0].u_matcher.samples[24]$_DFF_P_/QN to g_ref[0].u_matcher.pairs[80]$_DFF_P_/D
   hold/func/FF 0.00472 ns (at least 0), u_patch_request.next_row[5]$_DFFE_PP_/QN to u_patch_loader.data1[14]$_DFFE_PP_/SI
   drop/VDD 1.1141 % (at most 3), 7.8 mV at _073375_ (149.634, 49.95)
   drop/VSS 1.184 % (at most 3), 8.29 mV at g_window[1].u_bank.u_bank (77.89, 79.104)

The project's own checks in ``make signoff`` passed:

.. code-block:: text

   PASS: utilization 52.98%
   PASS: trunk share 99.0%
   vt_share: PASS: SLVT is 5.35 % of 60726 cells, at most 32 %
   scan: 1536 bits checked on 16 chains, 0 wrong
   fourstate: 95 passed, 0 failed
   grade_derates: 30 passed, 0 failed
   startup_cost: a row of 120 blocks takes 30720 cycles, so a start costs 1.27%

``make handoff`` wrote 81 files and their checksums into ``build/handoff/``
(``doc/handoff.rst``), with the pin order checked against the interface
tables and the views compared with the block:

.. code-block:: text

   compare: func SS, 12 group checks, largest port difference 2.5 ps (patch_data[8] hold), 0 failed at a tolerance of 4 ps
   compare: func FF, 12 group checks, largest port difference 3.1 ps (tile_ready setup), 0 failed at a tolerance of 4 ps

Release bars
------------

Nothing was open, so the release bars ran on the same build (23 min 45 s):

.. code-block:: text

   signoff run signoff/rmsc.toml --release --out build/signoff/rmsc-release
   SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` gives the verdict PASS with ``release`` true.
