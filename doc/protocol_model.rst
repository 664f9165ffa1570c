Protocol model
==============

The end-to-end retry and resynchronisation protocol of the transport engine is
checked with two Murphi models, run by the model checker Rumur. The transport
model contains the messages between two engines. The ack pipeline model contains
the sender side of one engine, cycle by cycle. Both follow the interface manual,
sections "Transport protocol" and "Reset of one domain alone", with the rule
changes listed at the end of this document. ``make model`` runs both,
``make model-break`` shows that each model fails on a broken rule, and
``make model-counterexamples`` shows each counterexample on the rules as
written. These targets are not part of CI.

Sizes
-----

The models use the smallest sizes at which requests collide. The window and the
sequence classes are scaled so that every class of the design keeps at least one
value.

.. list-table:: Scaled sizes
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - window W (flits outstanding)
     - 32
     - 2
   * - sequence modulus M
     - 1024
     - 8 (4 W)
   * - SYNC offset ("expected + 512")
     - 512
     - 4 (M / 2)
   * - in order, delta
     - 0
     - 0
   * - gap, delta
     - 1 to 31
     - 1 (1 to W - 1)
   * - copy, delta
     - 992 to 1023
     - 6 to 7 (M - W to M - 1)
   * - out of window, delta
     - 32 to 991
     - 2 to 5
   * - replay SRAM slot
     - ``seq[4:0]``
     - ``seq mod W``
   * - SYNC tag
     - ``SYNC_EPOCH``, bit 9 inverted while the session bit is set
     - ``SYNC_EPOCH`` (0 to the number of core resets), moved above every epoch
       while the session bit is set

With M = 4 W and an offset of M / 2, a flit of the window that was open before a
SYNC lands at a delta of W to 3 W - 1 after it, which is out of window, exactly
as 512 does at full size.

Transport model
---------------

The transport model has two engines, A and B, each the only destination of the
other. Each engine has its SYNC_EPOCH and session bit, a sender (``base``,
``next``, the replay window, the replay pointer, back-off and the SYNC wait) and
a receiver (``expected``, the gap, copy-run and not-ready flags, the pending ACK,
NAK and SYNC-ACK, and the tag of the last SYNC taken). Each direction has a data
lane and an ack lane. Each lane keeps its own order, and the ack lane can
overtake the data lane. A's cluster offers payloads, numbered so that delivery
can be checked. B sends no data, but its direction is resynchronised like A's, so
every SYNC, SYNC-ACK and reset flag of both directions is present.

Events that the model chooses freely:

* a flit of either lane is corrupted and dropped, or an in-order flit finds the
  output FIFO full (each counted as a fault);
* a core reset of either engine at any time, at most one for each, alone or
  joined by a control reset;
* the retransmit timer, the end of a back-off, the repeat of a SYNC and the
  sending of a pending ACK (ACK_COUNT or ACK_DELAY), each whenever the
  specification allows it, which covers every timer setting;
* the end of faults, after which no flit is lost and no engine is reset.

Properties:

.. list-table:: Transport model properties
   :header-rows: 1

   * - Property
     - Kind
   * - every payload is delivered at most once and in order
     - assertion at delivery
   * - a payload is skipped only when a window that held it was dropped
     - assertion at delivery
   * - a payload leaves the sender's window by an ACK, NAK or NAK not-ready only
       after it has been delivered
     - assertion at ack processing
   * - no flit is ignored, dropped as out of window or counted in BAD_ACKS
       unless an engine has been reset
     - assertion
   * - at most W flits are outstanding
     - invariant
   * - without resets, the receiver's expected number lies in the sender's window
     - invariant
   * - from every reachable state, once faults stop, a state is reachable in
       which every payload has been sent and acknowledged, no engine waits for
       a SYNC-ACK and each engine has taken a SYNC from the other since its own
       core reset
     - liveness

Deadlock detection is off, because the state where everything is done has no
enabled rule. The liveness property covers deadlock and livelock, for example
SYNC answered by SYNC for ever.

The model runs in three configurations, because faults of every kind and core
resets together take the run past five minutes.

.. list-table:: Transport model configurations
   :header-rows: 1

   * - Configuration
     - Payloads
     - Faults
     - Core resets
     - Data lane places
     - Ack lane places
   * - ``transport_faults``
     - 3
     - 3
     - none
     - 3
     - 2
   * - ``transport_resets``
     - 2
     - none
     - one for each engine
     - 2
     - 2
   * - ``transport_ack_loss``
     - 2
     - one lost ack-class flit
     - one for each engine
     - 2
     - 2

What the transport model leaves out:

* the link level: credits, ``d2d_p_up`` and the link session after a core reset
  (the router and adapters are taken to keep order on each lane);
* more than one destination per engine, queue sharing and the round-robin pick;
* data from B to A (the rules are the same with the names exchanged, but data
  in both directions at once is not checked);
* lost data flits, full output FIFOs and more than one lost ack-class flit
  together with core resets, and a second core reset of one engine;
* a SYNC repeated while the engine's previous SYNC is still on the ack lane (the
  model takes RETX_TIME to be longer than the transit of an ack lane);
* the flit lifetime itself: a core reset of either engine removes every flit on
  the lanes between the two, which is rule change 4 below;
* the pipeline timing of the engine (that is the ack pipeline model);
* ACK_COUNT as a number, replaced by an ACK that may be sent at any time after a
  delivery;
* SYNC_EPOCH reuse after a power-on of one chiplet alone, and a tag that
  repeats after 512 or more core resets of its sender.

Ack pipeline model
------------------

The ack pipeline model is the sender side of one destination, one rule per clock
edge, with the registers of the architecture plan:

.. list-table:: Ack pipeline model stages
   :header-rows: 1

   * - Stage
     - Reads
     - Writes
   * - ack input register
     - ack lane
     - kind, number
   * - ack check and window update
     - ``base``, ``next``, SYNC wait
     - ``base``, ``next``, replay start, SYNC wait
   * - injection pick
     - ``base``, ``next``, SYNC wait, replay
     - ``next``, stamp stage
   * - sequence stamp
     - stamp stage
     - CRC stage
   * - CRC, SRAM write and send
     - CRC stage, SRAM port
     - replay SRAM
   * - replay read and send
     - replay pointer, SRAM port
     - replay pointer

In every cycle the model may present any ack-class flit (ACK, NAK or SYNC-ACK
with any number), fire the retransmit timer, offer a flit, or drop the window
for a SYNC. The replay takes the SRAM port and the write waits, as the plan
states; the pipeline stalls behind the waiting write. The window opens to the
pick in the cycle after the check. The model checks that a replay reads only a
slot that its own flit has written, that no write overwrites an unacknowledged
flit, and that at most W flits are outstanding.

What the ack pipeline model leaves out: other destinations and their replays
(which wait for each other), the receive side, the CRC check itself (a corrupted
ack does not reach the check stage), and NAK not-ready with its back-off. The
replay SRAM is modelled as W slots, each holding the number of the flit last
written to it.

Results
-------

Each run used 4 threads, with the C code compiled by ``cc -O2 -mcx16``.

.. list-table:: Runs with the rule changes below
   :header-rows: 1

   * - Model
     - Result
     - States
     - Rules fired
     - Time
   * - ``transport_faults``
     - pass
     - 197,032
     - 773,368
     - 3 s
   * - ``transport_resets``
     - pass
     - 4,945,570
     - 22,487,817
     - 76 s
   * - ``transport_ack_loss``
     - pass
     - 10,922,200
     - 53,635,117
     - 197 s
   * - ``ack_pipeline``
     - pass
     - 71,400
     - 7,282,800
     - 4 s

The times include the liveness check. A run with one fault of any kind and core
resets together (``transport_ack_loss`` without its restriction to ack-class
flits) passed outside ``make model`` with 31,603,526 states in 522 s, past the
five minutes that each check has, and is the reason for the three
configurations.

``make model-break`` widens the ACK range of the transport model by one
(``break_ack_range``), which fails on the window invariant, and lets the pick of
the ack pipeline model fill one flit past the window (``break_pick_window``),
which fails on the same invariant.

Counterexamples
---------------

Each counterexample below was found on the rules as written, and
``make model-counterexamples`` finds it again with one rule change undone. The
numbers are at full size: the model's 4 stands for 512.

1. Receive before SYNC (``receive_before_sync``). A sends flit 0 (seq 0), and
   its retransmit timer sends it again. B delivers the first copy and is reset,
   so its expected number for A is 0. The second copy arrives and is delivered
   again. A receiver that has been reset cannot tell copies from new flits.
2. Start after a receiver reset (``start_after_receiver_reset``). A sends flit 0
   at seq 512, and B delivers it. B is reset and sends SYNC with the reset flag
   set. Before that SYNC arrives, A's retransmit timer sends flit 0 again. A
   takes B's SYNC, drops its window and sends SYNC with the reset flag clear,
   which overtakes the copy on the ack lane. B, which has taken no SYNC since
   its reset, sets its expected number to 0 + 512 from its reset value. The
   copy arrives with seq 512 and is delivered a second time.
3. SYNC taken as new after a delivery (``sync_fresh_after_delivery``). B is
   reset, and A answers B's SYNC with a SYNC of its own, which A's timer repeats.
   The first is answered, A sends flit 0, and B delivers it before A's repeated
   SYNC arrives, because the data lane overtook the ack lane. B takes the repeat
   as new because a flit was delivered since the first, and moves its expected
   number by another 512. A is no longer waiting for a SYNC-ACK, so it ignores
   B's answer, and every further flit from A is out of window at B. Traffic from
   A to B stops for ever (the liveness property fails).
4. Flits that outlive a reset (``flits_outlive_reset``). A is reset and sends
   SYNC twice. B answers the first with SYNC-ACK(512), and A sends flit 0 at
   seq 512 and, by its timer, a copy of it. B delivers flit 0 and is reset. A's
   second SYNC, sent before B's reset, now arrives at B, which has no tag and
   takes it as new: its expected number becomes 0 + 512. The copy arrives and is
   delivered a second time. Once the receiver has lost its state, no rule based
   on sequence numbers or tags can tell an old SYNC or flit from a new one.
5. Replay before the stamp stages drain (``replay_before_drain``). A flit is
   picked with seq 0 and ``next`` becomes 1. In the next cycle the retransmit
   timer fires with one flit outstanding and starts a replay from 0. The flit is
   still in the CRC stage and has not been written, and the replay reads SRAM
   slot 0 in the following cycle, which holds an older flit or nothing. The
   same happens for a NAK whose replay reaches a flit that is still in the
   stamp or CRC stage.
6. SYNC of a window drop with a tag already taken (``drop_sync_reuses_tag``).
   Both engines are reset. A's SYNC (tag T) reaches B, which sets its expected
   number to 0 + 512 and answers SYNC-ACK(T, 512); B waits for its own SYNC-ACK,
   so it drops nothing. A takes the answer and sends flit 0 at seq 512. Only then
   does B's SYNC with the reset flag reach A, late or repeated after a loss. A
   has taken no SYNC from B, so it drops its window and waits for a SYNC-ACK
   again, with the same tag T. B has taken T, so it answers A's SYNC, the repeat
   of the first or the one that the drop sends, as a repeat with
   SYNC-ACK(T, 512), and A sends flit 1 at seq 512 as well. B delivers flit 0,
   and its ACK(512) takes flit 1 out of A's window: flit 1 is acknowledged and
   never delivered.
7. SYNC_EPOCH set back by a joint reset (``epoch_cleared_by_joint_reset``). A's
   core reset is joined by a control reset, which sets A's SYNC_EPOCH back to
   its value after power-on, the tag that B has held since the start. B takes
   A's SYNC with the reset flag as a repeat: it answers it but neither drops its
   window nor sends a SYNC. A takes the SYNC-ACK and sends, but it has taken no
   SYNC from B since its reset, so it drops every data flit from B for ever (the
   liveness property fails). The check runs with one payload, since the
   failure needs none and the liveness check comes after the whole state space.

What the models had to decide
-----------------------------

On these points the models take the choice shown, and the interface manual
states the same where it covers the point. The RTL and the testbench must follow
the same choice or state another.

.. list-table:: Decisions
   :header-rows: 1

   * - Question
     - Choice in the models
   * - Ack-class flits that a receiver must send while the ack lane has no
       credit
     - one pending ACK, NAK and SYNC-ACK flag per source, merged, sent when
       the lane has room; ack intake never stops. A NAK not-ready owed after a
       NAK to the same source replaces it.
   * - number carried by a pending ACK or NAK
     - ``expected - 1`` or ``expected`` when it is sent
   * - acks taken while waiting for a SYNC-ACK
     - taken by the range rules (``base = next``, so they change nothing); they
       set no back-off and neither restart nor stop the timer
   * - a NAK during back-off
     - ends the back-off and replays at once
   * - the retransmit timer during back-off
     - stopped
   * - a new SYNC and the receive flags
     - a new SYNC clears the gap, copy-run and not-ready flags and the pending
       ACK and NAK of that source
   * - tag of the last SYNC after a core reset
     - forgotten, so the first SYNC from each source is new
   * - start of the run
     - both engines linked, as after a completed SYNC exchange with SYNC_EPOCH 0
       and the session bits clear
   * - flits still in the stamp stages when a SYNC drops the window
     - sent with their old numbers, and dropped by the receiver

Rule changes
------------

The models pass with the following changes to the interface manual, section
"Reset of one domain alone" unless stated. Each removes its counterexample, and
each has a constant in the model that ``make model-counterexamples`` turns back
to the rule as written.

.. list-table:: Rule changes
   :header-rows: 1

   * - Counterexample
     - Change
   * - 1
     - After a core reset an engine drops every data flit from source s, and
       counts it in SEQ_DROPS, until it has taken a SYNC from s.
   * - 2
     - SYNC carries the sender's ``next`` as its sequence number. An engine that
       has not taken a SYNC from s since its own core reset, and takes a SYNC
       from s with the reset flag clear, sets ``expected[s]`` to that number
       plus 512 instead of its own ``expected[s]`` plus 512.
   * - 3
     - A SYNC is new only when its tag differs from that of the last SYNC taken
       from s. The words "or when a data flit from s was delivered since that
       SYNC" are removed.
   * - 4
     - Every flit that either engine of a pair sent before a core reset of
       either of them is delivered or dropped before that reset ends. The
       specification must state how the block and the link level ensure this
       (for example a shortest core reset longer than the longest time a flit
       can stay in the mesh, with flits for a port whose ``up`` is low
       dropped). The model checks only that the protocol is correct under this
       rule, and not how it is met. The alternative is a session number in every
       data flit.
   * - 5
     - Transport protocol, Replay: a replay requested by a NAK, a NAK not-ready
       or the retransmit timer stops the injection pick at once and reads the
       SRAM only when the stamp and CRC stages are empty, at most two cycles
       later.
   * - 6
     - Each engine keeps a session bit for each destination d, cleared by a core
       reset and inverted at every drop of its window towards d. Every SYNC to d
       carries ``SYNC_EPOCH`` with bit 9 inverted while the bit is set, and a
       SYNC-ACK from d is taken only with that tag. Within one life of a
       receiver and one epoch of the sender, the receiver can hold only the
       session current when its life began and the one after it, since a
       further drop needs a new SYNC with the reset flag, which only the
       receiver's next core reset sends; consecutive sessions differ in bit 9,
       and ``SYNC_EPOCH + 1`` after a core reset of the sender differs from
       both.
   * - 7
     - ``SYNC_EPOCH`` is cleared by no reset: it keeps its value through both
       resets, joint, overlapping or alone, and advances by one at the end of
       every core reset.

Bench tests
-----------

Counterexamples 1 to 5 are each a directed test of the top-level testbench. The
partner engine is the bench's peer model, which must follow the changed rules.

.. list-table:: Bench tests from the models
   :header-rows: 1

   * - Test
     - Events
   * - ``receiver_reset_with_copies``
     - send four flits to one destination under a short retransmit time so
       that copies are in flight, reset the receiving chiplet's core, and check
       that no flit is delivered twice and that traffic resumes
   * - ``receiver_reset_sync_overtakes_copy``
     - hold a copy of the peer's flit in the bench's link model while the block
       is reset, release it after the peer's SYNC with the reset flag clear has
       been answered, and check that it is dropped and counted in SEQ_DROPS
   * - ``sync_overtaken_by_data``
     - reset the peer, delay the block's repeated SYNC on the ack lane behind
       its first data flits, and check that the peer keeps delivering and that
       traffic does not stop
   * - ``stale_sync_after_reset``
     - reset the peer, hold its second SYNC in the link model, reset the block
       after it has delivered a flit of the new session, release the SYNC, and
       check that no flit is delivered twice
   * - ``timeout_while_stamping``
     - set the retransmit time to its minimum and inject one flit at a time, so
       that the timer fires while a flit is in the stamp stages, and check each
       replayed flit against the flit first sent
   * - ``nak_while_stamping``
     - answer a flit with NAK(its number) in the cycle after it is picked, and
       check the replayed flit and the order of delivery
