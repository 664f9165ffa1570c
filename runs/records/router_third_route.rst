Third route of the router
=========================

Runs: ``make route-router abstract-router`` three times, then
``signoff run signoff/d2d_router.toml -j 3 --record`` on the last. The first two
runs tried the next steps that the second route's record named; neither was kept.

Trials not kept
---------------

Both trials left ``scan_en`` free in the router's flow constraints, so that
placement and the later repairs buffered the enable's tree, and added an M3 strap
pair down the middle of the gap between the two columns of every SRAM pair, where
the SRAMs' clock chains stand. They differed in where each SRAM clock chain's first
buffer stood.

.. list-table::
   :header-rows: 1

   * - Trial (LAYOUT_THREADS)
     - First chain buffer
     - Flow's slack after global routing
     - Flow's slack after the final stage
   * - A (6)
     - beside the tree buffer that feeds the chain
     - -78.4 ps
     - -63.1 ps (``eng3_out_valid``, launched 60 ps after the registers' mean)
   * - B (8)
     - halfway between that tree buffer and the SRAM pin
     - -90.0 ps
     - -83.8 ps (the same output port; 216 ends missing)

With the first buffer beside the tree buffer, the chains stopped at one buffer
each, estimated 355 to 446 ps behind the root against the registers' 362 ps: the
placement estimate of the long wire after that buffer was far above what the
routed wire gave. In both trials the routed repair stopped after one round
(RCX-0912, too little gain), with the crossbar's output valid bits and port flit
bits 20 to 84 ps short. Against the second route (-13.8 ps) the losses lie on the
ports, not at the SRAMs, and the two trials do not separate the enable's buffer
tree from the straps as the cause. Both changes were taken back for the router;
the top's flow keeps ``scan_en`` free.

Kept run
--------

The flow of the second route, with the sign-off run's patience at three times the
default so that the constraint audit gets its time. The router was synthesized
again (its constraints file changed in comments and a guarded option only), and
its layout rebuilt at ``LAYOUT_THREADS=6``, which ``flow/flow.mk`` now pins for the
router; a second rebuild in a scratch folder gave the same final DEF, netlist and
stream, digest for digest. Its final netlist has the second route's counts (144,676
cells, 32,387 hold buffers), but no digest of the second route's layout was kept, so
the two are not shown to be the same. The flow's own figures after the final stage:
setup -8.4 ps, hold +5.4 ps, and 32 pins at or over their limits (the SRAM clock
chains' first buffers).

The whole sign-off run on this layout (22 December, 04:08 UTC) passed every item that
it reached (lock, size, structure, placement, design, grid, crossings, equiv, rtl,
lvs, macros, parasitics, corners, bench, power) and was then stopped by the
machine's memory, with the top's run beside it, before its slack, electrical, ir,
drc, mutants and constraint audit items. The router's verdicts therefore stand as
its run of 23:00 UTC on 21 December gave them (runs/excerpts/signoff_d2d_router.txt),
and the audit items have none.
