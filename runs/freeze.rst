RTL freeze
==========

The RTL of ``rmsc`` is frozen at commit 7ff1109, the last change to ``rtl/``.
From here on an RTL change needs a reason from a report, a review finding or
a failing test, and is recorded here.

The first full pass (runs b9 to b11 of ``runs/backend.rst``) fixes the outline
from the routed design:

===================  =======================================
figure               value
===================  =======================================
die                  214.704 x 134.190 um (1.6:1, long edge north)
core                 210.384 x 129.870 um, 481 rows of 3,896 sites
routed utilization   52.9% (cells, taps and macros over the core, run b11)
placed cells         60,396 (run b9)
macros               10 (NUM_REFS = 2)
===================  =======================================

Changes after the first synthesis
---------------------------------

==========  ==================================================================  ===============================================
commit      change                                                              reason
==========  ==================================================================  ===============================================
b781142     patch loader takes a beat every cycle                               the latency run lost 2 cycles a block at 400 cycles
eb0cfbd     constant selects for the white block and the fill's cell stores     the mutant check's reading of the RTL differed
68b209b     masked candidates kept out of the fold in four states               the four-state edges run gave X vectors (L10)
7ff1109     core reset bypass as two AND terms                                  the sign-off crossing check could not verify rst_n
==========  ==================================================================  ===============================================

Routed utilization lands between 52.8% and 53.2% from run to run, at the
edge of the one-point band, because the floorplan's allowance for repair and
the tree (14%) is a little short. Hold at sign-off is met by a few ps only.
Both are watched in every sign-off run.
