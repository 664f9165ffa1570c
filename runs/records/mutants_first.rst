First mutant runs
=================

Runs: ``signoff run --only lock,design,bench,mutants`` at each level, bench of
commit 9ca718e (top) and 2dcd64b to 9ca718e (partitions).

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - d2d_top
     - 25 of 30 (bar 26)
     - passed
   * - d2d_engine
     - passed
     - passed
   * - d2d_router
     - 25 of 30, one proved equivalent, one set aside
     - passed

Top survivors answered by new tests in commit 1f79b0e, each shown failing on its
mutant built by hand: the LOST_FLITS step bit 4 (a peer reset with 16 to 31 flits
outstanding), a timer replay of destination 5 that an ACK must withdraw, and an
SRAM address bit of one macro of engine 2 (a replay of a full 32-flit window on
every engine). The next run of the top gave 28 of 30:

::

   PASS  mutants      2 of 2 items passed, 634 s
   note: survivor 26 (all): rtl/common/d2d_test_mux.sv:13: ... select_test stuck at 0
   note: survivor 29 (all): rtl/engine/d2d_engine_round_robin.sv:40: ... last_index[2] stuck at 1

Still surviving: the control clock multiplexer's select, seen only in scan mode,
which the specification does not describe at the pins beyond shifting; the
fairness of the engine's ack scheduler, for which the specification states no
bound; and three control mutants (an inject queue push condition, an ack-lane
arbiter mask in the router, a SYNC-pending condition in the ack scheduler).
