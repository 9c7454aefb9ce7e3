Mudstone-RMSC integration notes
===============================

These notes are for the SoC team that places ``rmsc`` twice beside the ISP's
DMA block. The ports and registers are in ``doc/interface.rst``.

Placement and pins
------------------

The block is a 1.6:1 rectangle with its long edge north, facing the DMA block.
All 670 stream pins are on the north edge, on M5, in the DMA's order from west
to east. The AHB-Lite port, the interrupt, both clocks, both resets and the
scan ports are on the west edge, on M4 and M6. The block uses M1 to M7 for
signals and M8 and M9 for its supplies. Keep SoC routing off M8 and M9 over
the block.

Clocks and resets
-----------------

``clk`` (909 ps) and ``hclk`` (1,876 ps) are asynchronous, and each has its
own reset. ``rst_n`` may be asserted and released at any time, and must stay
asserted for at least three ``hclk`` cycles. ``hresetn``
must be synchronous to ``hclk``, as AMBA systems provide it, and meet an input
delay of 1,030 ps. Both clocks must run while their resets are asserted.

After a reset of ``rst_n`` alone the block keeps every stream closed until
the next START. Restart in this order:

1. Stop and flush the DMA's seven channels.
2. Write START.
3. Restart the DMA.

DMA requirements
----------------

- Each stream follows valid and ready as ``doc/interface.rst`` states, and the
  DMA serves the seven streams independently.
- The last beat of a block's last patch must arrive within 512 cycles of the
  acceptance of that block's first patch request. Longer latency lowers the
  rate (the specification gives the formula).
- Samples outside the frame may carry any value.

Power and IR drop
-----------------

The block's static IR drop limit is 3% of the supply on each rail. It is
analysed with the supply fed from the SoC's bump array over the block, which
these notes state as an integration assumption: one bump per rail every
50 um in both directions, each feeding the block's M9 straps under a 16 um
pad. Measured from the die's lower-left corner, the VDD bumps sit at
(25 + 50i, 25 + 50j) um and the VSS bumps at (50 + 50i, 25 + 50j) um, twelve
of each over the 214.7 x 134.2 um die. ``scripts/bump_sources.py`` turns them
into the feed points of the sign-off configuration. One feed point per rail for the whole block would drop 2 to 7%. The SoC's
bump map must provide at least this array over the block, and the SoC's own
drop down to the bumps comes on top of the block's.

Power figures rest on abstract SRAM models (1.5 mW for each window bank,
4 mW for each 256x128 buffer and 3 mW for the vector row buffer), so they are
estimates.

Scan
----

There are 16 scan chains. Chain 15 runs on ``hclk`` and the others on
``clk``. Shift at up to 100 MHz with ``scan_en`` and ``test_mode`` at 1. In
``test_mode`` the ``rst_n`` synchronizer is bypassed, so that the reset is
controlled from its pin during capture.
