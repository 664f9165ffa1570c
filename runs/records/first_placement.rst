First placement of every level
==============================

Run: synthesis and placement of all three levels, slow corner, ideal clocks, with
scan flip-flops, clock gates, 5% derates and 21 ps setup uncertainty from the
constraints; RTL of commits up to 818924c, flow of commit db52a9a.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (synthesis)
     - Utilization, placed
     - WNS
     - TNS
     - Congestion by global-route estimate
   * - d2d_engine
     - 57,225
     - 64.2%
     - +2.0 ps
     - 0
     - 4.0% of the block over capacity, worst 126% under the SRAM row
   * - d2d_router
     - 75,546
     - 59.6%
     - -41.8 ps
     - -955 ps
     - 46% of the band over capacity, M3 95%, M5 85%
   * - d2d_top
     - 10,713 own
     - 13.3% of the free area
     - -467.6 ps
     - -6,412 ps
     - 1.1% over capacity, north strip

Router. The failing paths started at the west and east ack and credit inputs,
which have 438 ps outside and 250 ps inside by the partition budget, and ran
through up to nine cells before their first register. The RTL now registers every
such input first (commit d01df58), at one more edge of ack latency. The band ran
out of vertical tracks: the north and south buses run inside it from its ends,
and the SRAM groups at each end block M1 to M4. Three placement densities (0.56,
0.66, 0.80) gave 47.8%, 46.0% and 39.9% of the band over capacity, the last with
-77 ps, so density alone does not cure it; the band needs more vertical room.

Top. The status readback from the engines to the AXI4-Lite register block ran
about 1.27 mm in one core cycle (about 790 ps of wire and buffers and 180 ps of
logic), and the configuration to the east engines about 600 um (-47 ps). Each
partition now has a bank of control-clock registers beside its pins (commit
531eb8d), so the long runs have a control cycle of 1,418 ps.

Engine. Two pin moves took it from -67 ps to +2 ps: ``rst_sync_n`` beside the
cluster outputs it reaches through gates, and each top scan port beside the
chain it feeds.
