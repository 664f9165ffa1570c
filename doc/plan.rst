Dolomite-D2D plan
=================

Dolomite-D2D is the end-to-end retry transport and mesh router of one compute
chiplet of an AI accelerator package. The package is a 3x3 mesh of chiplets with
the I/O chiplet in the middle. Each compute chiplet carries one Dolomite-D2D,
which joins its four compute clusters to the four die-to-die (D2D) links at its
edges. Flits are 512 bits. Every flit is protected by a CRC-32 and a 10-bit
sequence number per source and destination, and is kept in a replay window until
the destination acknowledges it, so that a flit lost or corrupted on any link is
sent again from its source.

The block is built in the ASAP7 kit at 1.41 GHz (709 ps at the slow corner, SS,
0.63 V, 100 C). It has five hardened partition instances and the top:

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``d2d_top``
     - 1
     - D2D stations, AXI4-Lite registers, timebase, clock root, reset synchronizers
   * - transport engine
     - ``d2d_engine``
     - ``u_eng0`` .. ``u_eng3``
     - injection queues, stamping, replay window (4 SRAMs), receive checks, acks
   * - router
     - ``d2d_router``
     - ``u_router``
     - D2D input buffers (32 SRAMs), routing, allocation, crossbars, credits

Everything seen at the pins and in the registers is specified in the Dolomite-D2D
interface manual. This document gives the structure behind it: the pipeline and
its cycle budgets, memories, clocks, resets, test, floorplan, power and the bus
plan.

Traffic
-------

Each engine talks to the same-numbered engine on each of the other eight
chiplets. Each engine and each D2D port moves one flit per cycle in each
direction, 722 Gb/s at 1.41 GHz. With the own chiplet id set to (1,1) all four
D2D ports carry traffic, which is how the bench measures full throughput.

One destination reaches one flit per cycle only while its replay loop, from the
injection pick to the window reopening, stays within the 32-flit window. The
loop is about 23 cycles of this block's own logic plus the adapters and links in
both directions, so the rate to one destination is min(1, 32 / loop) flits per
cycle.

Transport engine
----------------

Injection. A cluster beat enters the cluster input register and then the FIFO of
its queue: two staging places and the two-flit queue. The room vector counts all
four places and the beats in flight towards them. The engine has
``NUM_INJ_QUEUES`` queues, 3 by default and legal from 2 to 8, and destination d
uses queue d mod ``NUM_INJ_QUEUES``. Below 8 queues destinations share a queue,
and a window-stalled destination holds up the others on its queue and no other
(Dolomite-D2D interface, section "Cluster ports"). A round-robin pick chooses one
queue per cycle among those whose head destination has window room, is not
waiting for a SYNC-ACK and is not backing off, and only while the replay SRAM
port is free and a credit towards the router is available. The picked flit is
stamped (source, engine index, sequence number) and its CRC-32 is computed over
two stages, as four 128-bit partial CRCs and then their combination. In the
third cycle the flit is written to the replay window and sent to the router.

Replay window. Four ``fakeram_256x128`` single-port SRAMs side by side hold
256 x 512 bits, 32 flits for each of eight destinations, at address
``{destination, sequence[4:0]}``. A go-back-N replay reads the SRAM one flit per
cycle into a read register and sends the flit as first stamped. Replay has the
SRAM port, and injection waits while it runs.

Receive. The router offers every flit for this engine without backpressure. The
flit passes the receive input register and a two-stage CRC-32 check, and the
sequence-check stage classifies it, decides the ack, NAK or NAK not-ready, and
writes the output FIFO (four places) towards the cluster.

Acks. Pending ACK, NAK, NAK not-ready and SYNC-ACK flags are kept per source, and
SYNC per destination. A round-robin scheduler builds one ack-class flit per cycle
with its CRC-16 when the router's ack buffer has a credit. Ack-class flits from
the router pass an input register and one stage that checks the CRC-16, compares
the number with the window and updates ``base``, so that the window is open to the
injection pick in the next cycle.

Timers. Retransmit, ack-delay and back-off timers count timebase ticks, and a
tick counts only in a core cycle where ``ctl_phase`` is high.

Router
------

Each D2D input has an input register and then either a bypass, taken when its
buffer is empty and the output is free, or the 64-flit buffer of eight
``fakeregfile_64x64`` SRAMs with a read register behind it. Routing is dimension
order, X first. A separable round-robin allocator grants one input to each output
per cycle, and the 512-bit 8x8 crossbar drives the output registers. Engine inputs
have small flip-flop buffers that return their credit at the grant. The ack lanes
have their own eight-entry buffers at every input, their own allocator and their
own 64-bit crossbar.

Latency budgets
---------------

Budgets count clock edges from the ingress pins to the egress pins with no
contention. The stations of the top add one edge in each direction.

.. list-table:: Transit of a data flit, D2D ingress pins to another port's egress pins (limit 11)
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - top ingress station
   * - 2
     - router input register
   * - 3
     - route and bypass into the head register
   * - 4
     - allocation into the grant registers, beside the traversal register
   * - 5
     - crossbar output register, the router's output
   * - 6
     - top egress station

.. list-table:: Ack return, ack at D2D ingress pins to the window reopening (limit 9)
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - top ingress station
   * - 2
     - router ack input register
   * - 3
     - router ack route and buffer entry
   * - 4
     - ack allocation and output register
   * - 5
     - engine ack input register
   * - 6
     - ack check and window update

The window is open to the injection pick in the cycle after edge 6, and the
reopening is seen at the pins as the first held-back flit of that destination at
the egress pins. The depth from the injection pick to the egress pins is fixed at
7 edges with all other traffic idle, the pick's own edge included: two stamp
stages and the engine's output register, the router's engine-input buffer,
traversal and output register, and the top's egress station. A beat taken at an
idle engine's cluster input is picked two edges later, so it reaches the egress
pins 9 edges after it was taken. The bench measures the ack return as the edges
from the ack at the ingress pins to the first held-back flit at the egress pins,
less these 7.

Memories
--------

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Place
     - Wrapper
   * - replay window
     - ``fakeram_256x128`` (16.72 x 84.0 um)
     - 4 per engine, 16
     - engine
     - ``d2d_sram_sp_256x128``
   * - D2D input buffer
     - ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 8 per D2D port, 32
     - router
     - ``d2d_rf_1r1w_64x64``

Both macros have only a typical timing view, with 218 ps clock-to-output and
50 ps setup and hold, and are timed with a 10% derate. Their figures are
estimates. The shipped ``fakeregfile_64x64`` simulation model has the wrong
ports, so the project has its own model with the pins of the macro's LEF. For IR
drop each ``fakeram_256x128`` is taken at 3.5 mW and each ``fakeregfile_64x64`` at
1.8 mW.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk_core``
     - port ``clk``
     - 709 ps
     - all datapath logic in every partition
   * - ``clk_ctl``
     - divide-by-2 of ``clk_core`` in the top, defined on the clock buffer after
       the divider flop
     - 1,418 ps
     - AXI4-Lite register block and timebase
   * - ``clk_shift`` (shift mode)
     - port ``clk``
     - 5,000 ps
     - every scan flip-flop

The divider runs through both resets. It is cleared only by a one-cycle pulse
when ``ctl_rst_n`` is asserted, made by its own synchronizer on ``clk_core``, whose
two stages take the divider's clock with the divider and its clearing flip-flops.
``ctl_phase`` is registered from the divider and is high in the core cycle that
ends on a ``clk_ctl`` rising edge. It is an output of the block for the AXI4-Lite
master and reaches each partition through two flip-flops, like the reset.
Partitions have one clock port and time their configuration and status ports
against a virtual ``clk_ctl`` whose edges fall on the phase edges. In scan mode a
clock multiplexer feeds the control domain from ``clk``.

The top's clock tree takes each clock gate on the control clock from the point up
its branch that brings the gate's registers to the control registers' mean
arrival, since the tree builder counts a gate as a sink due at that arrival and
its own tree comes on top. The first phase flip-flop of each partition feed waits
one buffer behind the tree, since the phase runs up to 250 um to it from its
register at the west hub. The partitions' clock pins are held back until their registers come about
10 ps after the top's mean: their cluster inputs have the least room of their
ports, and their outputs and hold paths the most.

Resets
------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both are
released through two-flop synchronizers in the top, and every flip-flop uses a
synchronous reset. The synchronized core reset reaches each partition as
``rst_sync_n`` through two flip-flops. In scan mode both synchronizers are
bypassed from the pins. What each reset alone does is stated in the interface
manual (section "Reset of one domain alone").

Modes and test
--------------

The modes are ``func`` and ``shift``. Every flip-flop is a scan flip-flop
(``SDFH*``, with only an inverted output, so chains invert). Plain flip-flops are
swapped for scan flip-flops after the floorplan, and chains are stitched by
location after a first global placement: eight in each partition and eight
through the top's own flip-flops, 48 in all. Clock gates are ``ICGx*`` cells behind
the wrapper ``d2d_clock_gate``, whose test enable is ``scan_en``. The divider and
its clearing flip-flops, which the trunk's root clocks ahead of the tree, stand in
their chain behind the tree's flip-flop nearest them, so that no chain starts or
ends on them at a scan port.

Floorplan
---------

The die is a rectangle of 1.2:1. The router is a vertical band in the middle, and
the engines sit in the four corners, mirrored so that each engine's cluster port
faces its die edge and its router port faces the router.

::

   north edge:  clu0 pins      | N D2D pins + clk |      clu1 pins
   +------------------+--+-----------+--+------------------+
   | u_eng0 (R0)      |  |           |  | u_eng1 (MY)      |
   |                  |ch|  u_router |ch|                  |
   |                  |12|  (R0)     |12|                  |
   +--- W channel 12 -+  |           |  +- E channel 12 ---+
   | u_eng2 (MX)      |  |           |  | u_eng3 (R180)    |
   |                  |  |           |  |                  |
   +------------------+--+-----------+--+------------------+
   south edge:  clu2 pins      | S D2D pins       |      clu3 pins

The west D2D port and the AXI4-Lite port are on the west edge, the east D2D port
on the east edge, mid-edge. The die is wider than tall,
so the band is vertical and its long buses use the vertical layers M3 and M5,
which have more tracks per micrometre than M4 and M6. Channels between partitions
are at most 12 um wide. The strips along the north and south edges hold the port
buffers and stations.

The outlines are drawn from the synthesis counts. Each engine is 136.7 x 200.9 um.
It was first drawn 147.1 um wide for eight injection queues, which held its cells
and SRAMs at 62% at the floorplan. At the default of three queues its cells need
less area, and the engine is 10.4 um narrower, at 50.6% at the floorplan and 55.4%
once routed. The four replay SRAMs stand in two columns of two on the engine's edge
away from the router, turned so that their pin edges face inwards. The band of
about 28 um below the columns carries the feedthroughs straight across the engine,
and the whole edge towards the router stays free for the router port.

The router band is 187.0 um wide and as tall as two engines and the channel between
them (413.6 um). At the first floorplan the band was 117.9 um wide with its cells at
55%, and 46% of its area was over routing capacity, with the vertical layers at 85
to 95% on average: the crossbar and the north and south buses are bound by
vertical tracks, not by cell area. At 152.4 um 12.8% of the band was over
capacity and at 187.0 um 1.7%, so the band is 187.0 um wide and its cells sit at
about 32%. All 32 SRAMs stand at the band's two ends, eight for each port in two
rows, so the crossbar has the whole middle of the band.

The strips along the die edges hold the port buffers and the edge stations, about
1,160 flip-flops for each D2D port. At 7.9 um (west and east) and 10.1 um (north
and south) the stations spread 70 um along their strips and the strips overflowed
at global routing, so the west and east strips are 27.3 um and the north and south
strips 17.7 um wide. The die is 538.8 x 449.0 um (1.2:1, 241,900 um2). Heights
change in steps of 8.64 um and widths in steps of 1.728 um, so that rows and the
M4 to M7 tracks keep their places relative to each partition's origin.

The clock enters the middle of the north edge. A root buffer beside the pin drives
a trunk of buffers along the north strip and down each vertical channel to a hub at
each crossing with the channel between the engines, and a third hub for the north
strip; each hub's tree takes the sinks on its side of the die. The control clock's
divider and multiplexer stand in the north strip beside the pin, clocked from the
root buffer ahead of the trunk, with the two stages of the control reset's
synchronizer on ``clk``. The ``ctl_phase`` register stands at the west hub, on the
tree, between its output pin in the middle of the west edge and the partitions'
feeds. The control-clock registers sit in banks beside each partition's
configuration and status pins.

The hubs are balanced by waiting buffers at their inputs twice: on estimated wires
when the trees are built, and again at the final stage on the wires extracted after
detailed routing, where the estimate had put the north hub's registers 45 ps too
early. At that stage each partition's clock pin is also compared with the top's
registers. A partition's registers are clocked at its pin's arrival plus the mean
latency that its abstract states, and a pin whose registers would come early is
held back by buffers. The partitions' port budgets count from that common mean.

Routing layers are M1 to M6 in the partitions and M1 to M7 at the top, where M7,
vertical, is the only layer over the partitions. M8 and M9 carry power.

Power
-----

The top has an M8 and M9 mesh fed from a bump array, VDD and VSS bumps each on a
40 um grid offset by half a pitch, with stacked vias down to the partitions' M6
straps. Each rail's M8 and M9 straps are 1.8 um wide on an 8 um pitch, the other
rail's 4 um away, so that each bump stands on every fifth crossing of its rail; the
kit allows 2 um at most on these layers. M7 straps at 10.8 um cross the
partitions' M6 supply pins. Each partition has M1 rails, M2 under them, vertical M3 and M5 and
horizontal M4 and M6 straps, and its supply pins on M6; SRAMs are joined by M5
straps across their M4 supply pins. The static IR-drop limit of 3% per rail is
shared as 0.75% inside each partition and 2.25% in the top, because the drops of
the levels add.

The top's share is the drop from the bumps to the partitions' M6 supply pins and
to the top's own cells. A partition's cells draw their current over its whole
area, so at the top that current leaves the grid evenly along the partition's
supply pins, which run across the partition every 5.4 um. The sign-off command's
analysis draws it at the middle of each pin instead, which puts nearly all of a
partition's current through the vias of one column; the project's own check
(``make check-top-ir``) solves the top's grid with the place-and-route tool's
static analysis, which spreads each copy's current evenly along its pins, with
each copy at the power of its own sign-off run, the top's own cells priced with
the full-load window's activity at the typical corner, and the same bump feed
points as sign-off.

Every register bank of the datapath has an enable and a clock gate, so that with
links up and no flits only the timers, the control port and the clock tree's root
toggle. Idle power is measured against full load from two windows of the bench's
workload run.

Bus plan
--------

The table below is the plan that the floorplan was drawn to. The buses as routed,
with their stations, layers, repeaters, feedthroughs and worst segment slack, are
in the document "Bus plan", which ``make bus-plan`` writes from the routed top.

.. list-table:: First bus plan
   :header-rows: 1

   * - Bus
     - Wires (both ways)
     - Route
     - Stations
     - Feedthrough partitions
   * - N D2D to router
     - about 1,160
     - north strip into the router's north end
     - one each way in the north strip
     - none
   * - S D2D to router
     - about 1,160
     - south strip into the router's south end
     - one each way in the south strip
     - none
   * - W D2D to router
     - about 1,160
     - data lanes in halves through ``u_eng0`` and ``u_eng2``; ack lanes, valids
       and credits through the west channel
     - one each way at the west edge
     - ``u_eng0``, ``u_eng2``
   * - E D2D to router
     - about 1,160
     - as west, through ``u_eng1`` and ``u_eng3``
     - one each way at the east edge
     - ``u_eng1``, ``u_eng3``
   * - engine k to router
     - about 1,160 each
     - across the 12 um channel
     - none
     - none
   * - cluster k
     - about 1,040 each
     - die edge into the engine
     - none (engine boundary registers)
     - none
   * - configuration and status
     - about 200
     - from the register block by the west channel; to the east side through the
       north or south strip
     - one bank of control-clock registers beside each partition, for status
       towards the register block and for configuration and the tick towards
       each engine; a status bank of several words also registers the word that
       the read address selects, so a read takes two control cycles
     - none

Each engine's feedthrough carries 256 bits in each direction (``ft_i2r`` towards
the router, ``ft_r2e`` towards the die edge), buffered and not registered, with
pins placed so that one LEF serves all four orientations. The top's stations are
flip-flops in the top's own strips and channels, never inside a partition.
