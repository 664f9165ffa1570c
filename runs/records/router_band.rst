Router band and die redrawn
===========================

Runs: placement and global routing of every level on the RTL after the engine,
router and top fixes of the first round, flow of commit 04f1fae.

The first placement had 46% of the router band over routing capacity, with M3 at
95% and M5 at 85% on average and local peaks of about twice the average. The
demand is vertical: the north and south buses run the length of the band, and the
crossbar gathers eight 512-bit inputs in its middle. Density alone did not cure
it (0.56, 0.66 and 0.80 gave 47.8%, 46.0% and 39.9%). Only a wider band adds
vertical tracks, so two widths were tried, each with all 32 SRAMs moved to the
band's two ends and the engine's router port spread over about 100 um of its
edge:

.. list-table::
   :header-rows: 1

   * - Band width
     - Die
     - Engine
     - Band over capacity
   * - 117.9 um
     - 479.2 x 399.3 um
     - 160.92 x 183.6 um
     - 46%
   * - 152.4 um
     - 499.9 x 416.6 um
     - 154.0 x 192.2 um
     - 12.8%
   * - 187.0 um
     - 520.7 x 433.9 um
     - 147.1 x 200.9 um
     - 1.7%

The band is now 187.0 um wide; the die keeps 1.2:1 and grows by about 18%, the
engines stay at 62%, and the router's cells sit at about 32%. Two further tries
were reverted: moving the west and east SRAM pairs inward raised router overflow
to 3,764 tracks, and wider SRAM gaps in the engine raised its overflow to 18% of
the block with -86.6 ps.

The top's relay banks were placed beside their partitions by query, which took
the status readback from -467.6 ps to met, and the scan ports got 71 ps outside in
functional mode, which removed the -64 to -24 ps scan paths.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before
     - WNS after
     - Overflow before (estimate)
     - Overflow after (global route)
   * - d2d_engine
     - +2.0 ps
     - -5.4 ps
     - 4.0%
     - 5.6%
   * - d2d_router
     - -41.8 ps
     - +1.6 ps
     - 46%
     - 1.7%
   * - d2d_top
     - -467.6 ps
     - +7.2 ps
     - 1.1%
     - 2.2%

Still open: overflow on every level. The engine's sits along the lower edge of its
SRAM row, where only M5 is free over the SRAMs; the router's at the engine-port
pin zones of its long edges; the top's in the west channel between the engines
(west ack lanes, the AXI4-Lite port, the register block and relays) and in the
north and south strips, which carry the east engines' status and configuration
around the router.
