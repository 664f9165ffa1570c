Dolomite-D2D interface
======================

Dolomite-D2D is the end-to-end retry transport and mesh router of one compute
chiplet. This manual states everything that can be seen at the pins of
``d2d_top`` and in its registers, and at the boundaries of the two hardened
partitions ``d2d_engine`` and ``d2d_router``. A testbench that follows it needs
no other document. Cycle numbers count rising edges of ``clk`` (the core clock,
709 ps). A signal is sampled on a rising edge and changes after it.

Package and chiplet ids
-----------------------

The package is a 3x3 mesh. A chiplet id is 4 bits, ``{x[1:0], y[1:0]}``, with
x increasing towards the east and y increasing towards the north. Valid ids have
x and y in 0..2. The I/O chiplet is (1,1), id 5. ``chiplet_id[3:0]`` is a static
strap. No register or reset changes it, and it must not change while either reset
is released.

Every engine has eight destinations: the engine with the same index on each of
the eight other chiplets. Destination index 0..7 numbers the other valid ids in
ascending order, skipping the own id. For chiplet (1,1) the destination indexes
0..7 are the ids 0, 1, 2, 4, 6, 8, 9 and 10.

Flit formats
------------

A data flit is 512 bits, a 64-bit header in bits 63:0 and the payload in bits
511:64.

.. list-table:: Data flit header
   :header-rows: 1

   * - Bits
     - Field
     - Written by
   * - 3:0
     - destination chiplet id
     - cluster
   * - 7:4
     - source chiplet id
     - engine
   * - 9:8
     - engine index (of source and destination alike)
     - engine
   * - 11:10
     - class, 0 to 2 (3 is the ack class and is not allowed on the data lanes)
     - cluster
   * - 21:12
     - sequence number
     - engine
   * - 31:22
     - reserved, carried unchanged
     - cluster
   * - 63:32
     - CRC-32
     - engine

An ack-class flit is 64 bits.

.. list-table:: Ack-class flit
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - destination chiplet id (the source of the data that it answers)
   * - 7:4
     - source chiplet id
   * - 9:8
     - engine index
   * - 11:10
     - class, always 3
   * - 14:12
     - type: 0 ACK, 1 NAK, 2 NAK not-ready, 3 SYNC, 4 SYNC-ACK; 5 to 7 are ignored and counted
   * - 15
     - reset flag (SYNC only): the sender left a core reset
   * - 25:16
     - sequence number
   * - 35:26
     - tag (SYNC and SYNC-ACK)
   * - 47:36
     - reserved, sent as zero and ignored
   * - 63:48
     - CRC-16

CRC-32 of a data flit uses the polynomial 0x04C11DB7 with an initial value of
0xFFFFFFFF, no reflection and no final inversion. The 512 bits are fed most
significant bit first, from bit 511 down to bit 0, with bits 63:32 taken as zero.
The CRC register's bit 31 is stored in flit bit 63.

CRC-16 of an ack-class flit uses the polynomial 0x1021 with an initial value of
0xFFFF, no reflection and no final inversion, over the 64 bits from bit 63 down to
bit 0 with bits 63:48 taken as zero. The register's bit 15 is stored in bit 63.

Sequence numbers are 10 bits and all their arithmetic is modulo 1024.

D2D ports
---------

Each of the four D2D ports (``n``, ``e``, ``s``, ``w``) has a data lane and an
ack lane in each direction. ``rx`` is the direction into the block (ingress),
``tx`` the direction out of it (egress).

.. list-table:: D2D port p
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``d2d_p_rx_flit``
     - in
     - 512
     - ingress data flit
   * - ``d2d_p_rx_valid``
     - in
     - 1
     - ingress data flit present; needs a credit
   * - ``d2d_p_rx_credit``
     - out
     - 1
     - one data credit granted to the adapter
   * - ``d2d_p_rx_ack``
     - in
     - 64
     - ingress ack-class flit
   * - ``d2d_p_rx_ack_valid``
     - in
     - 1
     - ingress ack-class flit present; needs an ack credit
   * - ``d2d_p_rx_ack_credit``
     - out
     - 1
     - one ack credit granted to the adapter
   * - ``d2d_p_tx_flit``
     - out
     - 512
     - egress data flit
   * - ``d2d_p_tx_valid``
     - out
     - 1
     - egress data flit present
   * - ``d2d_p_tx_credit``
     - in
     - 1
     - one data credit granted by the adapter
   * - ``d2d_p_tx_ack``
     - out
     - 64
     - egress ack-class flit
   * - ``d2d_p_tx_ack_valid``
     - out
     - 1
     - egress ack-class flit present
   * - ``d2d_p_tx_ack_credit``
     - in
     - 1
     - one ack credit granted by the adapter
   * - ``d2d_p_up``
     - out
     - 1
     - the logic behind port p is out of reset

Credits. Every valid cycle transfers one flit and uses one credit. Every credit
cycle grants one credit. A sender never sends without a credit. The block's
egress credit counts are zero after a core reset.

Link session. ``d2d_p_up`` is low during a core reset and rises in the first
cycle after the reset has ended at port p. In the 64 cycles that follow the rise
the block grants its 64 data credits on ``rx_credit``, one per cycle, and in the
first 8 of them its 8 ack credits on ``rx_ack_credit``. From then on it returns
one credit for every flit that leaves its input buffer, including a flit that it
drops. For a stalled output an input holds up to four data flits in its registers
besides its 64-place buffer; its ack lane holds eight. While ``up`` is low the
adapter holds no credit of the block and sends nothing. At every rise of ``up``
the adapter cancels the credits that the block held and grants the block one new
credit for each free place of its own data and ack receive buffers. A core reset
of the block therefore starts a new link session in both directions, without a
reset of the adapter.

Transit. Flits are not modified in transit: the header and the payload leave
exactly as they arrived.

Routing. A flit is routed X first. With own id (ox, oy) and destination (dx, dy):
dx > ox goes east, dx < ox west, else dy > oy north, dy < oy south, else to the
engine named in the flit's engine index. Data flits and ack-class flits are routed
alike, each on its own lanes. A flit that enters at a D2D port is dropped, its
credit returned and the port's drop counter incremented, when dx or dy is 3, when
its route would leave by the port where it entered, or when it entered at the
north or south port and would leave east or west.

Ordering. Flits from one input to one output leave in the order in which they
arrived, on each lane. There is no order between the data lane and the ack lane.

Acks never wait for data: the ack lanes have their own buffers (eight places at
every input), allocation and crossbar.

Cluster ports
-------------

Cluster k (0..3) is served by engine k. Engines 0 and 1 have their cluster ports
on the north edge, engines 2 and 3 on the south edge.

.. list-table:: Cluster port k
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cluk_in_tdata``
     - in
     - 512
     - flit image: destination, class, reserved bits and payload
   * - ``cluk_in_tvalid``
     - in
     - 1
     - beat present
   * - ``cluk_in_tready``
     - out
     - 1
     - beat taken when tvalid and tready are both high
   * - ``cluk_in_tlast``
     - in
     - 1
     - ignored; every beat is one flit
   * - ``cluk_in_room``
     - out
     - 8
     - bit d: a beat for destination index d may be presented
   * - ``cluk_out_tdata``
     - out
     - 512
     - received flit, header included
   * - ``cluk_out_tvalid``
     - out
     - 1
     - beat present
   * - ``cluk_out_tready``
     - in
     - 1
     - beat taken when tvalid and tready are both high
   * - ``cluk_out_tlast``
     - out
     - 1
     - high with every beat

The cluster fills bits 3:0, 11:10, 31:22 and 511:64 of ``in_tdata``; the engine
overwrites the source, engine index, sequence number and CRC fields. Bits 63:32
and 21:4 of an input beat are ignored.

Room. ``in_room`` is registered. Bit d is set while the queue that serves
destination d can take every beat that is already in flight towards it and one
more. A cluster presents a beat for destination d only in a cycle where bit d is
set. A cluster that keeps to this rule and presents one beat per cycle for one
destination is never stopped by ``in_tready`` and moves one flit per cycle, as
long as the window of that destination stays open. ``in_tready`` is high whenever
the engine is out of reset, except after a beat that broke the room rule; that
beat waits, and ``in_tready`` stays low until its queue has a free place.

Queues. Destination d uses queue ``d mod NUM_INJ_QUEUES``. ``NUM_INJ_QUEUES`` is
3 by default and may be set from 2 to 8. With 3 queues, destinations 0, 3 and 6
share queue 0, destinations 1, 4 and 7 share queue 1, and destinations 2 and 5
share queue 2. At 8 every destination has a queue of its own.

Each queue holds two flits and has two staging places in front of it. The room
bit describes the queue, not the destination: a beat for any destination on a
queue counts against the room of every destination on that queue, and the room
bits of the destinations on one queue are equal in every cycle.

A queue is served in order. Its head flit may be picked only while its
destination has fewer than 32 flits outstanding, is not waiting for a SYNC-ACK
and is not in back-off (section "Transport protocol"), and the flits behind it
wait until it leaves, although their own windows may be open. Once the queue is
full, the room bits of all destinations on it are low. So a window-stalled
destination holds up the destinations that share its queue and no other, and
the destinations on the other queues keep their rate. When the window opens
again, the head flit is picked and the queue moves on.

A beat whose destination is not one of the eight destinations (a coordinate of 3,
or the own id) or whose class is 3 is taken, discarded and counted in
CLUSTER_DROPS.

Delivery. Every data flit that the engine accepts is passed to ``out_tdata``
whole, in sequence order for each source. The engine never stops the router: when
a flit for this engine finds the engine's output FIFO (four places) full, the flit
is dropped and answered with a NAK not-ready.

Transport protocol
------------------

Each engine keeps, for each destination d, a window of sequence numbers ``base``
(oldest flit not yet acknowledged) to ``next`` (number of the next new flit), with
at most 32 flits outstanding, and for each source s an expected number
``expected[s]``. The flits of the window are kept in the replay SRAM at address
``{d, seq[4:0]}``.

Injection. A queue whose head destination has fewer than 32 flits outstanding,
is not waiting for a SYNC-ACK, and is not in back-off may be picked. Queues are
picked round-robin, one flit per cycle. A picked flit gets ``seq = next[d]``, its
source id, engine index and CRC-32, is written to the replay SRAM and is sent
towards the router. ``next[d]`` then advances by one.

Replay. A go-back-N replay of destination d sends, one per cycle, the flits from
a start number up to ``next[d] - 1`` again, read from the SRAM exactly as first
sent. The SRAM has one port, so a replay read and an injection write cannot share
a cycle: while a replay runs, injection waits. Replays of several destinations
are served one after another, in round-robin order. A replay request (NAK, NAK
not-ready after its back-off, or the retransmit timer) stops the injection pick at
once, and the replay reads the SRAM only when the stamp and CRC stages are empty,
at most two cycles later, so that every flit it reads has been written.

Receive. Each data flit for this engine is checked for its CRC-32 first; a flit
with a bad CRC is dropped and counted, and nothing is sent. A good flit from
source s is classified by ``delta = (seq - expected[s]) mod 1024``:

.. list-table:: Sequence check
   :header-rows: 1

   * - delta
     - Name
     - Action
   * - 0
     - in order
     - delivered, ``expected[s]`` advances; see the FIFO rule below
   * - 1 to 31
     - gap
     - dropped; one NAK(``expected[s]``) for each gap, that is, none again until a flit is delivered,
       and none after a NAK not-ready
   * - 992 to 1023
     - copy
     - dropped; ACK(``expected[s] - 1``) is sent for the first copy of a run, and a run ends at any
       delivered flit and at any copy whose number is not one more than the previous copy's
   * - other
     - out of window
     - dropped and counted, nothing sent

When an in-order flit finds the output FIFO full, it is dropped, ``expected[s]``
stays, and a NAK not-ready(``expected[s]``) is sent, once until a flit from s is
delivered.

Acknowledgement. After ACK_COUNT flits from source s have been written to the
output FIFO since the last ACK to s, or when ACK_DELAY ticks have passed since the
first unacknowledged delivery from s, the engine sends ACK(``expected[s] - 1``).
A lower ACK_COUNT takes effect at the next delivery. An ACK, NAK or NAK not-ready
that waits for an ack credit carries ``expected[s]`` as it is when the flit is sent
(less one for an ACK).

Ack processing. For destination d, with ``base`` and ``next``:

* ACK(n) is taken only for n in [base - 1, next - 1] and sets base to n + 1.
* NAK(n) is taken only for n in [base, next]. It sets base to n, restarts the
  retransmit timer and replays from n (nothing when n = next).
* NAK not-ready(n) acts like NAK(n), but the replay starts only after BACK_OFF
  ticks; the destination takes no new flits in that time, and the replay then
  starts from base as it stands when the back-off ends.
* Any other ack-class flit is ignored and counted in BAD_ACKS.
* While the engine waits for a SYNC-ACK from d (``base = next``), ACK, NAK and
  NAK not-ready from d are taken by these ranges and change nothing: they set no
  back-off and neither restart nor stop the timer.

A window is open to the injection pick in the cycle after the ack that opened it
was checked.

Retransmit timer. While destination d has flits outstanding, a timer counts ticks
since the window last advanced, since the last replay of d ended, or since a flit
was sent into an empty window. While a replay of d runs, from the cycle it starts
until it has read its last flit or is stopped by a back-off or a SYNC wait of d,
the timer of d is held at zero and raises no replay request. When the timer
reaches RETX_TIME the engine replays all outstanding flits of d from base.

Timers. All timers count ticks of the timebase, and a tick counts only in a core
cycle in which ``ctl_phase`` is high.

Reset of one domain alone
-------------------------

Core reset. ``rst_n`` resets every engine and the router, and the top's core
stations. The control domain keeps its registers. After a core reset every engine
sets ``base = next = 0`` and ``expected = 0`` for all peers, clears its session
bits, holds data to every destination, and sends SYNC with the reset flag set, its
tag and its ``next`` (0) as sequence number to each destination. SYNC is sent
again every RETX_TIME ticks (RETX_TIME + 1 at TIMEBASE_DIV 0), counted from the
start of the wait, until it is answered. Until it has taken a SYNC from source s, an engine that left a core
reset drops every data flit from s and counts it in SEQ_DROPS.

Tag. An engine keeps a session bit for each destination d, cleared by a core reset
and inverted at every drop of its window towards d (below). Every SYNC to d
carries as tag ``SYNC_EPOCH`` with bit 9 inverted while the session bit of d is
set.

A receiver of SYNC(tag) from source s treats it as new when it has taken no SYNC
from s since its own core reset, or when its last SYNC from s had another tag.
For a new SYNC it sets ``expected[s]`` to ``expected[s] + 512`` and records the
tag, except that the first SYNC taken from s after its own core reset, when its
reset flag is clear, sets ``expected[s]`` to the SYNC's sequence number plus 512.
A new SYNC also clears the gap, copy-run and not-ready state and the pending ACK
and NAK of source s. The receiver answers every SYNC, new or repeated, with
SYNC-ACK carrying the same tag and ``expected[s]`` as sequence number. A new SYNC
with the reset flag set also means that the sender's receive state was lost:
unless the receiver is itself already waiting for a SYNC-ACK from s, it drops its
window towards s (counting the dropped flits in LOST_FLITS, and setting
``base = next``), inverts its session bit of s, and sends SYNC to s with the reset
flag clear, its tag and its ``next`` as sequence number. A SYNC with the reset
flag clear causes no SYNC in return.

An engine that waits for a SYNC-ACK from d and receives one whose tag equals the
tag of its SYNC to d sets ``base = next`` to the SYNC-ACK's sequence number and
starts sending. A SYNC-ACK that does not match is ignored and counted in
BAD_ACKS.

Because the new start is 512 past the old expected number, data flits and acks
from before the reset fall outside both windows and are dropped. The ack lanes
keep order between one source and one destination, so an old SYNC never arrives
after a newer one.

Flit lifetime. The protocol is correct only if every flit that either engine of a
pair sent before a core reset of either of them has been delivered or dropped when
that reset ends. The block clears its own router, and the system keeps its part of
the rule: a core reset lasts at least 4,096 core cycles, which is longer than a
flit can stay in the mesh while every engine takes every flit offered to it, and
an adapter drops the flits it holds for a port whose ``up`` is low. The protocol
model (Protocol model, section "Rule changes") checks the protocol
under this rule, not the rule itself.

``SYNC_EPOCH`` counts core resets. No reset clears it: through both resets, joint,
overlapping or alone, it keeps its value and advances by one at the end of every
core reset. Its value after power-on is undefined, and any value serves: at
power-on every engine of the package is in reset, so no peer holds a tag of this
chiplet. A simulation of the RTL starts it at 0, so that a four-state simulation
sends known tags; the netlists have no start value, and a simulation of them starts
the register as it starts any register without a reset.

Control reset. ``ctl_rst_n`` returns every register of the AXI4-Lite block to its
reset value and restarts the timebase. The chiplet id, the core domain, the
routing and the traffic are not affected; timers count no ticks while the control
domain is in reset.

No port accepts a transfer while the logic behind it is in reset: the cluster
ports (``in_tready`` low, ``in_room`` zero), the D2D ports (``up`` low, no
credits) during a core reset, and the AXI4-Lite port (no ready, and no ``rvalid``
or ``bvalid``) during a control reset.

Every flip-flop that a reset clears takes it synchronously, so a reset takes
effect through its synchronizer. ``ctl_rst_n`` is held low for at least two cycles of ``clk_ctl``.
The control domain is in reset from the second rising edge of ``clk_ctl`` after
``ctl_rst_n`` falls until the second rising edge of ``clk_ctl`` after it rises. An
AXI4-Lite access accepted before the control reset takes effect is lost with it
and gets no response, so the master starts no access in the two control cycles
after it asserts ``ctl_rst_n``. The core domain is in reset at the partitions
from the fourth rising edge of ``clk`` after ``rst_n`` falls (two synchronizer and
two distribution flip-flops), and leaves it on the same edges after ``rst_n``
rises; the D2D and cluster ports follow it by one more edge.

Clocks and phase
----------------

``clk`` is the only clock pin. The control clock ``clk_ctl`` is ``clk`` divided
by two inside the block. ``ctl_phase`` is high in the core cycle that ends on a
rising edge of ``clk_ctl``. The AXI4-Lite master runs on ``clk`` and changes its
outputs only on those edges (on the edge at the end of a cycle in which
``ctl_phase`` is high), and samples the block's outputs only on them. The divider
keeps running through both resets.

Resets are active low, asserted asynchronously and released through two-flop
synchronizers. Power-on asserts both together.

The divider is cleared by a one-cycle pulse at every assertion of ``ctl_rst_n``
that ``clk`` sees, so it takes a defined phase from the first, and a later
assertion can stretch one ``clk_ctl`` cycle by one ``clk`` cycle. In silicon any
starting state of the divider serves, but a simulation from an unknown state must
run ``clk`` for at least three cycles with ``ctl_rst_n`` high before power-on
asserts the resets.

``clk_ctl`` is made by a flip-flop, so in a simulation without delays its edge
comes after the core flip-flops have taken the same ``clk`` edge. A control
register that samples a core-domain value (a status counter, ``LINK_UP``) then
reads the value that the core domain took on the same edge, one core cycle newer
than in silicon. Tests must allow one core cycle of
difference there. Values from the control domain into the core domain are not
affected.

AXI4-Lite registers
-------------------

The slave has a 12-bit address and 32-bit data. ``awprot`` and ``arprot`` are
not provided. Write address and write data may arrive in either order or
together; the write is done when both are present, and answered with one write
response. One read and one write can be in progress at once. A write and a read
of the same register accepted on the same ``clk_ctl`` edge return the value from
before the write. A read takes its value on the ``clk_ctl`` edge after its address
is accepted, and ``rvalid`` rises one ``clk_ctl`` edge later. ``wstrb`` bytes that
are low are not written. Bits outside a register's field read as zero and are
ignored on write. A write to a read-only or unmapped address and a read of
an unmapped address are answered with SLVERR (2), and a read returns zero there.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - 0xD2D00100
     - block identity and version
   * - 0x004
     - CHIPLET
     - RO
     - strap
     - bits 3:0: ``chiplet_id``
   * - 0x008
     - SCRATCH
     - RW
     - 0
     - 32 bits with no effect
   * - 0x010
     - TIMEBASE_DIV
     - RW
     - 0
     - bits 7:0: a tick every TIMEBASE_DIV + 1 cycles of ``clk_ctl``
   * - 0x014
     - ACK_COUNT
     - RW
     - 4
     - bits 4:0: flits per cumulative ACK (a written 0 is stored as 1)
   * - 0x018
     - ACK_DELAY
     - RW
     - 16
     - bits 7:0: ticks before a pending ACK is sent (a written 0 is stored as 1)
   * - 0x01C
     - RETX_TIME
     - RW
     - 128
     - bits 11:0: retransmit time in ticks (a written 0 is stored as 1)
   * - 0x020
     - BACK_OFF
     - RW
     - 64
     - bits 11:0: back-off after a NAK not-ready, in ticks
   * - 0x024
     - SYNC_EPOCH
     - RO
     - see text
     - bits 9:0: count of core resets
   * - 0x028
     - LINK_UP
     - RO
     - 0
     - bits 3:0: ``d2d_{w,s,e,n}_up``
   * - 0x100 + 0x40k + 4i
     - engine k counter i
     - RO
     - 0
     - bits 15:0 of the counters below; cleared by a core reset, kept by a control reset
   * - 0x200 + 4p
     - ROUTE_DROPS port p
     - RO
     - 0
     - p = 0 n, 1 e, 2 s, 3 w; flits dropped by the routing rule; cleared by a core
       reset, kept by a control reset

.. list-table:: Engine counters (i)
   :header-rows: 1

   * - i
     - Name
     - Counts
   * - 0
     - CRC_ERRORS
     - data flits dropped for a bad CRC-32
   * - 1
     - ACK_CRC_ERRORS
     - ack-class flits dropped for a bad CRC-16
   * - 2
     - SEQ_DROPS
     - good data flits dropped as gap, copy or out of window
   * - 3
     - REPLAYS
     - go-back-N replays started (by NAK, NAK not-ready or timer)
   * - 4
     - TIMEOUTS
     - retransmit timer expiries, including one that finds a replay of its
       destination already requested (it starts no second replay)
   * - 5
     - LOST_FLITS
     - flits dropped from a window by a SYNC
   * - 6
     - BAD_ACKS
     - ack-class flits ignored
   * - 7
     - FIFO_DROPS
     - flits dropped at a full output FIFO
   * - 8
     - CLUSTER_DROPS
     - cluster beats discarded

Counters wrap at 65,536.

Test ports
----------

``scan_mode`` selects the shift mode, in which ``clk`` clocks every flip-flop and
both reset synchronizers are bypassed from the pins. ``scan_en`` shifts the
chains. ``scan_in[47:0]`` and ``scan_out[47:0]`` are the chain ends: chains 0..31
run through the engines (eight each, engine k on 8k..8k+7), 32..39 through the
router and 40..47 through the top's own flip-flops. The flip-flops have only an
inverted output, so a chain with an odd number of flip-flops inverts. In
functional mode ``scan_mode`` and ``scan_en`` are low.

Partition boundaries
--------------------

The partitions share the top's core clock and reset. Each has one clock port
``clk`` and sees the reset as ``rst_sync_n`` and the phase as ``ctl_phase``, both
delivered through two core-clock flip-flops in the top, equal for every partition.

``d2d_engine`` (four instances, no parameter override; ``NUM_INJ_QUEUES`` default 3,
legal 2 to 8):

.. list-table:: Engine ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_sync_n``, ``ctl_phase``
     - in
     - 1
     - core clock, synchronous reset (low), control phase
   * - ``eng_index``
     - in
     - 2
     - tie-off, the instance's engine index
   * - ``chiplet_id``
     - in
     - 4
     - strap
   * - ``cfg_ack_count``, ``cfg_ack_delay``, ``cfg_retx_time``, ``cfg_back_off``
     - in
     - 5, 8, 12, 12
     - register values (control domain)
   * - ``sync_epoch``
     - in
     - 10
     - ``SYNC_EPOCH`` (core domain, from the top)
   * - ``tick``
     - in
     - 1
     - timebase tick (control domain), counted in phase cycles
   * - ``stat_crc_errors`` .. ``stat_cluster_drops``
     - out
     - 16 each
     - the nine counters, in the order of the table above
   * - ``clu_in_*``, ``clu_out_*``
     - 
     - 
     - as the cluster port, without ``out_tlast``, which the top drives high
   * - ``e2r_flit``, ``e2r_valid``
     - out
     - 512, 1
     - data flit to the router
   * - ``e2r_credit``
     - in
     - 1
     - credit from the router's engine-input buffer
   * - ``r2e_flit``, ``r2e_valid``
     - in
     - 512, 1
     - data flit from the router; always taken
   * - ``e2r_ack``, ``e2r_ack_valid``
     - out
     - 64, 1
     - ack-class flit to the router
   * - ``e2r_ack_credit``
     - in
     - 1
     - ack credit from the router (eight places)
   * - ``r2e_ack``, ``r2e_ack_valid``
     - in
     - 64, 1
     - ack-class flit from the router; always taken
   * - ``ft_i2r_in``, ``ft_i2r_out``
     - in, out
     - 256
     - feedthrough, die edge towards the router, buffered
   * - ``ft_r2e_in``, ``ft_r2e_out``
     - in, out
     - 256
     - feedthrough, router towards the die edge, buffered
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 
     - 1, 1, 8, 8
     - test

``d2d_router`` (one instance):

.. list-table:: Router ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_sync_n``, ``ctl_phase``
     - in
     - 1
     - as the engine
   * - ``chiplet_id``
     - in
     - 4
     - strap
   * - ``d2d_p_*`` for p in n, e, s, w
     - 
     - 
     - the D2D port signals above, ``up`` included, one station from the pins
   * - ``engk_in_flit``, ``engk_in_valid``, ``engk_in_credit``
     - in, in, out
     - 512, 1, 1
     - engine k's ``e2r`` data lane
   * - ``engk_out_flit``, ``engk_out_valid``
     - out
     - 512, 1
     - engine k's ``r2e`` data lane
   * - ``engk_in_ack``, ``engk_in_ack_valid``, ``engk_in_ack_credit``
     - in, in, out
     - 64, 1, 1
     - engine k's ``e2r`` ack lane
   * - ``engk_out_ack``, ``engk_out_ack_valid``
     - out
     - 64, 1
     - engine k's ``r2e`` ack lane
   * - ``stat_route_drops_p``
     - out
     - 16
     - per D2D port
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 
     - 1, 1, 8, 8
     - test

The engine-input buffers of the router grant their credits to the engines after
a core reset, one per cycle, and return a credit when a flit is granted by the
switch allocator.

Requests that meet
------------------

* An ACK and a NAK for one destination in the same cycle cannot occur: acks are
  checked one per cycle in arrival order.
* A replay read and an injection write on the replay SRAM: the replay has the
  port, the injection waits.
* Beats for several destinations on one injection queue: they leave in the order
  taken, and a head flit that may not be picked holds the flits behind it.
* A NAK that arrives while its destination replays restarts that replay from the
  NAK's number. A NAK for a destination whose replay is requested but has not
  started sets where that replay starts.
* Two inputs for one output: round-robin, one grant per output per cycle. Which
  input goes first is free, but every waiting input is served within eight grants
  of that output.
* A SYNC in mid-traffic: handled as above; flits in flight from before it are
  dropped by the sequence check.
* An AXI4-Lite write and read of one register on the same edge: the read returns
  the old value.
