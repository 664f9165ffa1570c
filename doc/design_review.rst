Design review
=============

The plan was reviewed before design work began, and reviewed again for six
further cases. Each row gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. The result column
names the commit at which it was run; "not run" means that the run has not been
made yet. ``NUM_INJ_QUEUES`` changed from 8 to 3 in d01bd71, and the bench was
run again on 283af43 (marked "3 queues" below): every bench run named in these
tables passed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR-01
     - A cluster that holds ``out_tready`` low fills its output FIFO; a flit for it
       then blocks the shared D2D input buffer, transit stops and the neighbour's
       credits run out.
     - serious
     - The engine takes every flit. A flit that finds the output FIFO full is
       dropped and answered with NAK not-ready, and the sender backs off before
       its go-back-N.
     - bench run ``cluster_stall``; then cluster 0 takes nothing while all eight
       peers stream to engine 0, and each source gets exactly one NAK not-ready
     - pass (f4d27c0); at 3 queues with the NAK not-ready count, one for each
       source
   * - DR-02
     - One ``tready`` per cluster input lets a window-stalled destination stop
       every other destination.
     - serious
     - Registered room vector ``cluk_in_room[7:0]``, one bit per destination.
       Destination d uses queue d mod ``NUM_INJ_QUEUES``, so below 8 queues a
       window-stalled destination holds up the destinations that share its queue
       and no other, as the requirements allow.
     - bench run ``window_stall``: destination 0 stalled while the cluster offers
       all eight; destinations 3 and 6 on its queue held with their room bits low,
       then delivered in full once the window opens; the five destinations on the
       other queues keep one flit per cycle. Then a beat for destination 3 is
       presented against its low room bit: it is taken and waits, and
       ``in_tready`` stays low for the next beat, to another queue, until the
       window opens. Every bench run checks that the destinations on one queue
       have equal room bits. Engine unit bench phase "window stall on a shared
       queue" at 3, 2 and 8 queues.
     - pass, 3 queues: 300 flits in 300 cycles to the other queues, 60 to each;
       room bits of destinations 0, 3 and 6 low in all 300 cycles; the held
       queue drained and delivered 314 cycles after the window opened; the beat
       against the room bit waited with ``in_tready`` low. Unit bench: 300 flits
       in 300 cycles at 3, 2 and 8 queues
   * - DR-03
     - The 32-flit window covers the ack loop only against a partner that acks at
       once.
     - serious
     - Ack decision in the sequence-check stage, ack check and window update in
       one stage; the per-destination rate min(1, 32 / loop) is specified.
     - bench run ``partner_delay``
     - pass: rate 1.000 at a 29-cycle loop, 0.619 at 51 against 0.627 stated
       (f4d27c0); the same at 3 queues
   * - DR-04
     - A timebase tick one control cycle wide is counted on two core edges.
     - serious
     - ``ctl_phase`` reaches every partition; ticks and strobes count only in
       phase cycles; status events are counted inside the partitions.
     - bench run ``timers``; a steady stream of 162 flits from each peer gets
       at most one ACK per ACK_COUNT flits and one from the timer
     - pass (f4d27c0); at 3 queues with the streams, 41 ACKs for each
   * - DR-05
     - The three bench figures cannot come from one full-load run.
     - serious
     - One directed phase for each figure; ``chiplet_id`` is a strap set to (1,1)
       for full load.
     - bench runs ``workload``, ``transit``, ``ack_return``; sign-off goals
     - pass: 1,000 flits per 1,000 cycles, transit 6, ack return 6 (f4d27c0);
       the same at 3 queues
   * - DR-06
     - Copies taken as gaps, and a NAK that never moves the window, replay the
       same flits for ever.
     - serious
     - Classification by (seq - expected) mod 1024; NAK(n) in [base, next] sets
       base; other acks are ignored and counted.
     - bench run ``lost_acks``
     - pass (f4d27c0)
   * - DR-07
     - A core reset alone leaves credits and sequence numbers out of step.
     - serious
     - Egress counts start at zero, ingress grants its credits after reset with
       ``up`` low until then; SYNC after a core reset.
     - bench run ``core_reset``
     - pass (f4d27c0)
   * - DR-08
     - The control-clock divider has no safe reset and no phase at the ports.
     - serious
     - Divider cleared only by a pulse at ``ctl_rst_n`` assertion, running through
       both resets; output ``ctl_phase``.
     - bench runs ``core_reset``, ``control_reset``; sign-off timing of
       ``s_axil_*``; gate-level simulation from random starts
     - bench runs pass (f4d27c0); timing and gate-level simulation not run
   * - DR-09
     - A chiplet id held in a control register misroutes after a control reset.
     - serious
     - ``chiplet_id[3:0]`` is a strap; every programmable value has a working
       reset value.
     - bench run ``control_reset``
     - pass (f4d27c0)
   * - DR-10
     - The router's cells do not fit its planned area.
     - serious
     - Router about 37,000 um2; engine-input buffers return their credit at the
       grant.
     - first synthesis and floorplan utilization
     - router 75,546 cells; at 55% its band was 46% over routing capacity, redrawn 187 um wide (04f1fae)
   * - DR-11
     - The crossbar zone is over-full and SRAM groups block the north-south
       corridor.
     - serious
     - A central zone of about 180 um; west and east SRAMs as stacks of four
       outside it.
     - router placement and global route with its congestion map
     - the 180 um zone did not fit; all SRAMs now at the band ends, 1.7% over capacity (04f1fae)
   * - DR-12
     - The IR-drop split gives the top too little.
     - serious
     - 0.75% in each partition and 2.25% in the top; bumps on a 40 um grid.
     - the top's IR drop at the first floorplan; sign-off ``ir`` at every level
     - not run
   * - DR-13
     - The engine outline gives 63%, not 62%.
     - minor
     - 140 x 165 um as the start; the outline follows the first synthesis.
     - floorplan utilization report
     - engine 147.1 x 200.9 um at 61.7% (04f1fae)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR-14
     - A bit error in a destination field (a coordinate of 3) sends a flit to a
       package-edge port that never gets a credit; the flit blocks its input
       buffer for ever, and replays queue behind it.
     - serious
     - Each D2D input drops and counts a data or ack-class flit with a coordinate
       of 3, a route back out of its entry port, or a turn from Y to X, and
       returns its credit.
     - bench run ``route_drop``
     - pass (f4d27c0)
   * - DR-15
     - A lost SYNC lets the receiver acknowledge new flits as copies, and a SYNC
       that overtakes old data on the ack lane lets old flits be delivered as new.
     - serious
     - SYNC is confirmed by SYNC-ACK with a tag; the new start is 512 past the
       receiver's old expected number; the sender holds data until the SYNC-ACK.
     - bench run ``sync_faults``; protocol model
     - pass (f4d27c0); model passes with its rule changes
   * - DR-16
     - Answering every SYNC with a SYNC makes two engines restart each other for
       ever.
     - serious
     - SYNC carries a reset flag; only a SYNC with the flag set makes the
       receiver restart its own direction, with the flag clear.
     - bench run ``core_reset``; protocol model
     - pass (f4d27c0); model passes
   * - DR-17
     - With the final ACK and the re-sent ACK both lost, a full window replays for
       ever, because the receiver sees one long run of copies.
     - serious
     - A run of copies ends at any copy whose number does not follow the previous
       copy's, so each replay pass gets a new ACK.
     - bench run ``lost_acks``; protocol model
     - pass (f4d27c0); model passes
   * - DR-18
     - After a core reset alone the adapter holds no credits when ``up`` rises,
       and the block's egress count stays at zero because the adapter never
       grants again.
     - serious
     - ``up`` rises before the first ingress grant; at every rise the adapter
       cancels earlier grants and grants one credit for each free place of its own
       buffers.
     - bench run ``core_reset`` with adapters that are not reset
     - pass (f4d27c0)
   * - DR-19
     - A two-flit queue behind a registered room bit sustains only about half a
       flit per cycle to one destination.
     - serious
     - Two staging places ahead of each two-flit queue, counted in the room bit.
     - bench run ``workload`` (lowest stream at least 1,000 flits per 1,000
       cycles)
     - pass: 1,000 flits per 1,000 cycles (f4d27c0); the same at 3 queues
