Closure runs
============

These runs take the RTL frozen at commit 7ff1109 to a routed layout that
passes the whole sign-off. They change the power grid, the floorplan's
outline, the placement density and the hold repair at the inputs. Run b12
(``runs/backend.rst``) is the starting point: 27 checks passed and the static
IR drop at the SoC bump array stood at 8.9% on VDD and 7.9% on VSS. Run c19
ends with SIGNOFF PASS, and every row is in ``runs/runs.csv``.

Power grid
----------

The old grid ran single-cut stacks from the rails to 1.6 um M9 straps, 12 um
apart for each net, with M8 straps of 0.288 um that lay on rails of their own
net. Only 6 of the 17 VDD straps lay under a bump pad. The others drew their
current sideways through the thin M8 straps, and the worst drop sat on the
VDD straps between the two window bank columns (``runs/drop_map_b12.png``).

A wide M8 strap covers rails of both nets, so the rail stacks cannot climb
through it to M9. The new grid stops the stacks at M7 instead. The 0.16 um M7
straps, 6 um apart for each net, take single-cut stacks from every rail of
their net and join a mesh of 2.0 um M8 and M9 straps, also 6 um apart for
each net. The budget and its estimate are in ``doc/spec.rst`` (Power grid).
Before any flow run, the candidates were solved on the routed layout of b12
with its power, the grid rebuilt and the flow's own analysis fed at the pads.
The M7 pitch mattered most: 0.544 um straps 12 um apart read 2.0% on VDD, and
0.16 um straps 6 um apart 1.45%. Wider M7 straps or two cuts a stack gained
under 0.2 point, so the stacks stay single-cut and cost one M3 and one M5
track each. The feed points now tile the M9 straps under each 16 um pad in
2 um squares (230 on VDD, 207 on VSS), where b12 took one point a strap at
the pad's centre.

===  ========================  ==============  ==============  =====================================
run  grid                      VDD             VSS             worst point (VDD, VSS)
===  ========================  ==============  ==============  =====================================
b12  old                       8.85%, 62.0 mV  7.95%, 55.6 mV  logic between the window bank columns
c2   new                       1.16%, 8.1 mV   0.89%, 6.2 mV   clock tree buffers
c18  new                       1.23%, 8.6 mV   1.03%, 7.2 mV   clock tree buffers
c19  SRAM stacks of four rows  1.11%, 7.8 mV   1.18%, 8.3 mV   a buffer, a window bank's pins
c21  c19 fed over every strap  0.94%, 6.6 mV   0.80%, 5.6 mV   the same buffer, a matcher flop
===  ========================  ==============  ==============  =====================================

.. image:: drop_map_c19.png

The drop is now even over the core. In c19 the worst VDD point is a large
buffer (``_073375_`` at 149.6, 50.0 um), 35 um from the nearest bump, whose
current enters the rails through the nearest stacks. The worst VSS point is
a pin of window bank 1 (77.9, 79.1 um), where the bank's 1.5 mW estimate
enters through its stacks. Both rails stay under 1.2% against the 3% limit,
so 1.8 points are left for the SRAM power estimate. Fed over all 35 M9
straps of each net (c21, the power and ir checks on the layout of c19 with
no feed points), the drop is 0.94% and 0.80%, so the spread from the pads
adds 1.2 to 2.7 mV and the rest lies in the stacks, rails and SRAM pins
under the mesh. The sign-off lines of c19:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 930 s
   drop/VDD  1.1141 % (at most 3), 7.8 mV at _073375_ (149.634, 49.95)
   drop/VSS  1.184 % (at most 3), 8.29 mV at g_window[1].u_bank.u_bank (77.89, 79.104)
   note: static, with ideal supplies: VDD at the 230 points of power.sources; VSS at the 207 points of power.sources

In c18 the drc check failed on the SRAM grid:

.. code-block:: text

   fail rule/M6.W.2: 109 of 'Max. vertical width of M6 : 640nm' at (137.70, 108.66) in rmsc, ...
   fail rule/V7.M7.EN.1: 28 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The M5 to M8 stacks over the SRAMs took the 2 um height of the new M8 straps,
so their M6 pads were 2 um tall, and where a V7 array had one row more than
the V6 array below it, the extra cuts lacked M7 around them. Limiting these
stacks to four rows of cuts keeps the pads at 0.27 um and the arrays equal,
and c19 passed drc with its IR drop almost unchanged.

The global routes lost some capacity to the M7 straps: 18 to 189 gcell edges
went over the adjusted capacity, against 24 in b12, and none was short of
tracks.

Placement density
-----------------

At a density of 0.90 the placer packs the logic west of the patch buffers and
leaves the east fifth of the core nearly empty. The white-plane packer then
sits at 52% of the core width, and its pins at 78 to 100%. The table gives the
mean x of each unit's placed cells as a share of the core width, and the
routed figures of each density with the same flow.

===  =====  ====  ========  =====  =====  =======  ======  ====  ======
run  dens.  fill  resample  Bayer  white  vectors  WNS ps  hold  util
===  =====  ====  ========  =====  =====  =======  ======  ====  ======
c1   0.90   55%   27%       87%    52%    74%      27.0    3.0   52.82%
c12  0.85   55%   28%       86%    54%    74%      31.5    4.0   52.75%
c11  0.80   55%   27%       88%    65%    85%      14.9    5.4   52.86%
c6   0.75   58%   34%       91%    73%    87%      12.1    5.8   52.95%
c17  0.70   64%   42%       93%    87%    86%      25.0    2.7   52.99%
c2   0.60   67%   44%       92%    89%    90%      17.1    -1.0  53.21%
===  =====  ====  ========  =====  =====  =======  ======  ====  ======

WNS and hold are the flow's figures in ps on the extracted wires. Regions
fared worse than a density. Holding the flops of fill, resample and the
packers east of 74% (c9 at 0.90, c10 at 0.75), or the packers' flops alone
east of 78% (c13 at 0.85), left setup 34 to 110 ps short after placement
and added 250 to 900 um2 of buffers. Fill reads the patch buffers and
resample the tile buffer, so their logic stays near those macros however
their flops are held. At 0.70 the packers sit under their pins, fill beside
the patch buffers and resample halfway from the tile buffer, and the
utilization stays inside its band, so 0.70 is kept. With the new grid the
drop is even at every density, so the IR map does not favour one.

Utilization
-----------

The routed cells grow 16 to 17% over the synthesized netlist (flops counted
as scan flops), where the outline allowed 14%, and the 126 um2 of taps were
left out of the outline's derivation. The growth, measured on c2 and on e1
(the floorplan of c2 placed without timing and repaired for slew, load and
fanout alone):

============================================  ====  ======
stage                                         um2   points
============================================  ====  ======
scan flops for plain flops                    +644  2.4
electrical repair at placement (120 ps slew)  +395  1.4
timing repair at placement (rebuffering)      +500  1.8
port buffers, 727 cells                       +64   0.23
hold cells at the tree, about 1,150           +85   0.31
clock tree, gates and later repairs           +30   0.11
============================================  ====  ======

Spending setup slack on area (c4) and a lower price of period in area (c5)
changed the placed area by under 0.2% and cost 30 to 60 ps. A high effort
(c7, c16) gave 10 to 15 ps more slack at placement and then grew more at the
tree. Smaller port buffers (c8) and taps 50 um apart (c20) were lost in the
run-to-run spread of about 0.1 point, which comes mostly from the hold cells
at the SRAM inputs (92 to 564). The band therefore cannot be centred on the
frozen outline without area that timing needs. The kept density lands at
52.98% in c19, inside the band by 0.02 point, and a change of netlist or
flow can take it over.

Hold at the inputs
------------------

The flow repairs hold to a margin of 2 ps at the tree and 4 ps at the global
routes on every endpoint. The inputs, whose budgets count from the mean clock
arrival, kept only 2.5 ps at FF in b12, and ``scan_in`` 0.13 ps in c18. The
flow now tightens the minimum input delay of every data and scan input by
10 ps for a repair of the missed ends at both stages (``repair_port_hold`` in
``flow/corners.tcl``). On c17 that cost 3 um2 and left at least 7.8 ps at FF
on every data input after extraction.

Sign-off of c19
---------------

``signoff run signoff/rmsc.toml --record`` on commit 681e37c ended with
SIGNOFF PASS (28 checks, with frozen, antenna, rebuilt, levels, faults and
record not applicable), and ``make own-checks`` passed (utilization 52.98%,
SLVT 5.35% of the routed cells, trunk 99.0% on M6 and M7, 1,536 scan bits
with none wrong). The worst path of each mode at SS and FF:

=========  =====  ======  =========  ===========================================================================
mode       check  corner  slack, ps  path
=========  =====  ======  =========  ===========================================================================
``func``   setup  SS      23.3       ``g_ref[0].u_matcher.samples[24]`` to ``pairs[80]``
``func``   hold   SS      24.0       ``g_ref[0].u_matcher.white_row[21]`` to ``u_tile_loader.entries[282]`` (SI)
``func``   setup  FF      275.2      ``patch_valid`` to ``u_patch_loader.patch_ready``
``func``   hold   FF      4.7        ``u_patch_request.next_row[5]`` to ``u_patch_loader.data1[14]`` (SI)
``shift``  setup  SS      1,270.6    ``rst_n`` to ``u_window_loader.slot[2]``
``shift``  hold   SS      24.0       as in ``func``
``shift``  setup  FF      1,619.8    ``rst_n`` to ``u_window_loader.slot[2]``
``shift``  hold   FF      4.7        as in ``func``
=========  =====  ======  =========  ===========================================================================

.. code-block:: text

   setup/func/SS 0.023269 ns (at least 0), g_ref[0].u_matcher.samples[24]$_DFF_P_/QN to g_ref[0].u_matcher.pairs[80]$_DFF_P_/D
   hold/func/FF 0.00472 ns (at least 0), u_patch_request.next_row[5]$_DFFE_PP_/QN to u_patch_loader.data1[14]$_DFFE_PP_/SI
   setup/shift/SS 1.2706 ns (at least 0), rst_n to u_window_loader.slot[2]$_DFFE_PP_/D
   hold/shift/FF 0.00472 ns (at least 0), u_patch_request.next_row[5]$_DFFE_PP_/QN to u_patch_loader.data1[14]$_DFFE_PP_/SI
   SIGNOFF PASS rmsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst hold at FF is now a scan path between two registers, 4.7 ps,
which a top level reads as the block does. The inputs keep the margin above.

What was not run, and what to try next
--------------------------------------

The drop with one feed point per strap at each pad's centre, as in b12, was
not run on the new grid. The flow's runs c3 to c17 and c20 stopped where
``runs/runs.csv`` says, and only c2, c18, c19 and c21 went through the IR
check. Utilization is the item nearest its bound:
the next step would be to cut the hold cells at the SRAM inputs, whose count
swings by 470 cells between runs, by placing the SRAM clock gates for useful
skew, and to move the internal hold margin from 2 to 4 ps once that area is
found.
