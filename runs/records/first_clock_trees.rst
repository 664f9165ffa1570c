First clock trees of the partitions
===================================

Runs: ``make cts-engine groute-engine cts-router groute-router`` on the
placements of commit 04f1fae; clock-tree and global-route stage scripts of the
commit that adds this record. Reports: slow and fast corners in one session,
the control clock at each corner's own mean arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - d2d_engine
     - d2d_router
   * - Utilization, placement to tree
     - 64.5 to 68.3%
     - 34.8 to 37.9%
   * - Insertion delay, skew (tree builder)
     - 339 to 374 ps, 34.7 ps
     - 366 to 381 ps, 14.7 ps
   * - Setup WNS / TNS after the tree, slow
     - -76.7 ps / -10.8 ns
     - -58.6 ps / -11.3 ns
   * - Hold WNS after the tree, slow / fast
     - +9.0 / -1.4 ps
     - +3.4 / +0.6 ps
   * - Hold buffers added
     - 9,332
     - 24,462
   * - Setup WNS / TNS after global route, slow
     - -525 ps / -38.1 ns
     - -66 ps / -70.1 ns
   * - Hold WNS after global route, slow / fast
     - -6.6 / -14.2 ps
     - -8.2 / -9.2 ps
   * - Global-route overflow (placement)
     - 6.2% (5.6%)
     - 2.5% (1.7%)

The SRAM clock pins are taken off the clock net while the tree is built and fed
afterwards through short buffer chains beside each pin, grown until the pin lies
within 10 ps of the registers' mean arrival; hung on the registers' own leaf
buffers, which lay over 100 um away, they were clocked 160 ps late.

Hold. Almost all hold buffers sit on input-port paths. Every minimum input delay
of the partitions is 0 from the mean clock arrival, so each port register clocked
later than the mean fails hold, by up to about 70 ps with the 5% derates. These
buffers cost setup and routing; the partition budgets need a minimum delay that
the top's side of each path really gives, or the tree must clock port registers
early.

Engine overflow. 85% of it (1,649 of 1,942 tracks at placement) is vertical, on
M5 and M3, in a band along the lower edge of the SRAM row. Each SRAM has 267
signal pins on its 84 um left edge, and 80 to 86% of the cells at their far ends
lie below the row; SRAMs 1 to 3 face 8.1 um gaps closed by the next SRAM, which
blocks M1 to M4, so their wires leave through the gaps' lower ends. About 1,000
nets cross that line, about what its vertical tracks carry before any other
wiring. Wider gaps keep the demand per micron and made it worse. The SRAMs' pin
edges must face open logic, with the write-data source beside the row: a
floorplan change that has not been made. The global-route path of -525 ps
(``u_stamp`` to ``e2r_flit``, 761 ps of wire) follows from the same detours.

Detailed routing was not started.
