Injection rate of 571 flits per 1,000 cycles
============================================

Run: top bench, runs ``workload``, ``window_stall`` and ``partner_delay``, RTL of
commit 1a76f2b.

::

   BENCH FAIL cycle 1499: lowest stream moves 571 flits in 1000 cycles
   BENCH FAIL cycle 1517: rate 0.570 with loop 28, the specification states 1.000

Every engine took 571 beats per 1,000 cycles while the receive direction ran at
the full rate. The room bit of the one destination fell for three cycles after
every four beats. The cause was the credit loop towards the router, not the room
logic: the engine took its credit at the injection pick, and a credit came back
to the pick seven cycles later (three from the pick to ``e2r_valid``, two in the
router, one in the credit register and one before the count could be used), so
the router's four engine-input credits covered four cycles of every seven. The
engine's unit bench had not seen it because its router model granted eight
credits and returned each one a cycle after the flit.

The engine now takes the credit when the stamped flit goes out, and the two stamp
stages hold while a flit waits for a credit (commit 9a2481b). The credit loop is
four cycles, which the four credits cover. The unit bench's router model now has
four credits returned two cycles after the flit, and its full-rate checks fail on
the old RTL with 572 beats per 1,000 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (1a76f2b)
     - After (9a2481b)
   * - workload, flits per 1,000 cycles
     - 571
     - 1,000
   * - partner_delay, rate at a 28-cycle loop
     - 0.570
     - 1.000
   * - window_stall
     - fail
     - pass

Replays still take their credit at the SRAM read, so a go-back-N replay runs at
four flits in six cycles at most.
