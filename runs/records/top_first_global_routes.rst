First global routes of the top
==============================

Runs: ``make groute-top`` three times on the routed partitions' abstracts, with
the flow of commit 012470a and the changes named below. Reports: the top's
``groute.log``, ``groute.congestion.rpt`` and ``cts.log``, and a latency report
of every register group at the slow corner after the tree. No run reached
detailed routing, since none ended without overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Tree latency (builder)
     - Overflow, tracks
     - Area over capacity
     - Tightest spot
   * - 1
     - engines 147.1 um wide; west and east strips 7.9 um, north and south 10.1 um;
       clock root placed freely
     - 317 to 888 ps
     - 72,072
     - 3.2%
     - 333% at (145.9, 126.5) um
   * - 2
     - engines 136.7 um wide (three queues); strips 18.2 um and 10.1 um
     - not built (stopped at placement)
     - 30,880 (placement estimate)
     - 0.9%
     - 175% at (151.6, 139.1) um
   * - 3
     - strips 27.3 um and 17.7 um (die 538.8 x 449.0 um); clock root in the
       crossing of the west channel and the channel between the engines
     - 340 to 764 ps
     - 32,087
     - 0.8%
     - 327% at (145.9, 230.3) um
   * - 4
     - as run 3, with the status word select of commit 283af43, on the
       partitions of commit 4a1b709
     - 478 to 926 ps
     - 34,958
     - 1.0%
     - 357% at (150.5, 230.3) um

Run 1. The west and east edge stations (about 1,160 flip-flops each) could not
fit beside their pins in 7.9 um strips and spread from 140 to 280 um in height;
their wires then ran along the strips, which overflowed vertically (d2d_w and
d2d_e flit nets, 12,000 to 14,000 overflowed gcell edges). The north and south
stations did the same along their 10.1 um strips. The engines, drawn for eight
queues, held their cells at 47%; at three queues they are 10.4 um narrower, and
the die grew by 7.6% in height and width for the strips.

Run 3. The strips are clear. What is left lies in the channel between the west
engines (x 78 to 165 um, y 210 to 236 um) and a little in the east one. The nets
there are the status of ``u_eng0``, ``u_eng2`` and the router on their way from
the relay banks beside each partition to the register block at the west edge
(144 bits for each engine and 68 for the router), the west port's ack lanes and
the scan and register-port wires. The RTL change of commit 283af43 makes each
relay bank send the register block one 16-bit word, chosen by the read address
beside the bank, in place of the whole bank; it takes about 280 wires out of that
channel.

Run 4. The overflow did not fall. Sorted by the cells that they join, most of the
overflowed edges in the west channel belong to nets of the repair's buffers
(rebuffer, hold and slew buffers with plain logic: about 30,000 of 98,000), then
the relay banks' inputs from the engines' status pins (the banks stand in the
channel beside those pins), the router's west port and the west station. The
repair's buffers follow from the clock below: the setup TNS after the tree was
-6.3 ns and the hold TNS -116 ns.

Clock. The core tree's latency to the top's own registers follows that of the
partitions' registers, whose pins are reached at 368 ps (router) and 454 to
466 ps (engines) with 300 to 400 ps of the partitions' own trees behind them. The
stations then sit at 758 to 769 ps, the control-clock registers at about 800 ps
(slow corner, late arrival with the 5% derate). The die-edge inputs are timed
from the registers' mean arrival with a minimum delay of 0, so every input
station misses hold by about 90 ps before repair, and the tree's 5% derates on
close to 800 ps cost each port path about 40 ps. Hold repair at the tree took the
hold TNS from -178 ns to -104 ns in run 3. In run 4 the partitions' new trees
moved the top's latency to 478 to 926 ps. A shorter top tree (a central clock
entry, or trunks on the upper layers) is the next step for the top's hold and
its port paths; it has not been tried. The worst setup path after global routing
in run 4 (-397.6 ps, the flow's report) runs from ``divider_clear`` into the
control-clock divider, which the tree builder treats as a divider and clocks near
the root, about 700 ps ahead of the registers that drive it; the divider's
control flip-flops must be clocked with it.

Not checked in these runs: detailed routing, extraction and sign-off of the top.
