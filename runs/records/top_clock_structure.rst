Top clock structure and fifth global route
==========================================

Runs: ``make groute-top`` twice with the flow of commit 4eb0c71: global route 5
on the router's abstract of its second route as first built (a tree stage that
held port-fed clock gates back, since taken out), and global route 6 on the
router's abstract of its second route as recorded in runs/records, "Second route
of the router". Both take the engine's routed abstract of commit 5d73f3f.
Reports: the top's ``cts.log``, ``groute.log`` and ``groute.congestion.rpt``,
and a hold report of each global-route database (every end that misses hold,
grouped by start and end). Trial runs of the same scripts in a scratch folder,
named below, chose the settings; only runs 5 and 6 give the figures.

Clock structure
---------------

In global route 4 the tree builder built one tree from the clock pin (north edge,
above the router) over the whole die. The router band runs from the south strip to
the north strip, so a wire from the west half to the east half crosses only
through a strip: the builder took the east half round through the south strip,
added a chain of ten delay buffers before the partitions' clock pins and padded
every other branch to match. The top's registers were clocked at 919 to 939 ps
(slow corner, late arrival), the engines' pins at 634 to 641 ps and the router's
at 542 ps.

The core clock now runs on a trunk that ``build_clock_trunk`` in the top's
configuration draws: a root buffer beside the clock pin, which is moved to the
middle of the north edge; from it a hub beside the pin for the north strip, and a
buffer every 50 um along the north strip and down each vertical channel to a hub
at each crossing with the channel between the engines. The partitions' clock pins
lie at these crossings. Each hub takes the sinks on its side of the die. The tree
builder builds first below the 16 clock gates and the control clock's multiplexer,
then below the three hubs, so that the hubs' trees count the time behind the
gates (with the gated trees built separately, the gated registers came 140 ps
after the others). ``balance_clock_hubs`` then holds back the earlier hubs by
buffers at their inputs until all three meet, and ``time_clock_divider`` holds
back the divider and the flip-flops that clear it (which stay on the root buffer's
net) until the control registers meet the core registers.

The divider, its clock buffer and the control clock's multiplexer stand in a
region of the north strip beside the clock pin. The nets from the divider to the
clock buffer are kept from repair (``protect_level_nets``): in global route 4
placement repair had put two buffers and a slew buffer on them, and with the clock
root at the west channel crossing the control registers came 790 ps after the
core registers.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, late arrival)
     - Global route 4
     - Global route 5
     - Global route 6
   * - Top registers, mean arrival
     - 876 ps (stations 919 to 939 ps)
     - 700.5 ps (hubs before waiting: north 353, east 581, west 697 ps; 23
       waiting buffers)
     - 720.2 ps (hubs before waiting: north 344, east 584, west 675 ps; 27
       waiting buffers)
   * - Control registers, mean arrival
     - 830 to 963 ps
     - 694.6 ps (11 waiting buffers on the divider group)
     - 723.8 ps (13)
   * - Setup TNS after the tree's repair (flow)
     - -6.3 ns
     - -1.7 ns
     - -1.2 ns
   * - Hold TNS after the tree's repair (flow)
     - -104 ns
     - -62.3 ns
     - -80.5 ns
   * - Worst setup after global routing (flow)
     - -397.6 ps (divider clear into the divider)
     - -208.2 ps
     - -205.6 ps
   * - Global-route overflow (last pass)
     - 34,958 tracks, 1.0% of the area over capacity
     - 17,203 tracks, 0.8%
     - 24,260 tracks, 1.0%
   * - Tightest spot
     - 357% at (150.5, 230.3) um
     - 523% at (135.7, 230.3) um
     - 578% at (135.7, 230.3) um
   * - Ends that miss hold after global routing
     - not counted
     - 2,522
     - 4,574

The west hub is the latest: its sinks include the router's clock pin, and the
router's own tree (265 to 418 ps in the slow view of run 5) is the longest inside
any partition, so every register on that side is balanced against it. The hubs'
balance overshoots by up to 10 ps, since each waiting buffer moves a hub by about
20 ps; in run 6 the east hub ended 10 ps after the others.

Placement regions
-----------------

The scan flop swap rebuilds every flip-flop under its own name, and the rebuilt
flop lost its placement region: the relay banks' and the clock root's flip-flops
were placed freely in global route 4 (the divider stood at (106, 220) um, outside
its region). ``flow/scan_swap.tcl`` now keeps each flop in its region. The relay
banks' regions also take the logic of the bank's own cone (cells whose every input
comes from the bank, from logic already taken, or from a net with more than four
loads): 19 to 42 cells of each status bank's word multiplexer, which synthesis
merges with the register block's read multiplexer further on.

Global routing adjustments
--------------------------

The top's horizontal wires run only in the strips and the half channels between
the engines (M2, M4, M6; M8 and M9 carry the supplies). The adjustments that
reserve tracks for the detailed router came down from 0.3 on M2 and M3 and 0.2 on
M4 to M7 to 0.15 and 0.1. In the scratch trials on the same placement scripts the
overflow fell from 33,300 tracks to 25,200 with the lower adjustments and to
19,600 with the relay banks' logic in their regions.

Where the overflow is
---------------------

About half of the overflow lies in gcells that straddle a partition's edge: the
engines' control pins (216 on each engine's channel edge) sit on the edge, in
gcells whose lower layers are almost all taken by the partition's obstruction.
Spreading those pins evenly along the engine's edge (a scratch trial with the
engine's floorplan changed) moved the tightest spot with them and left the
overflow as it was, so the engines keep their pins. The other half is horizontal
demand in the half channels between the engines, at x 100 to 175 um and 375 to
425 um: the relay banks and their wires to the register block at the west edge,
the west and east ports' ack lanes and control between the edge stations and the
router, and the scan wires. The channels are at their limit of 12 um, and over
the partitions the top has only M7, which runs north to south. Taking the west
and east ports' ack lanes through the engines' feedthroughs, as their flit lanes
already go, would take about 130 wires out of each half channel; that changes the
engine, the router's pins and the top, and has not been tried.

Hold
----

After global routing in run 5, 2,522 ends miss hold (fast corner): 1,244 from the
router's output ports into the edge stations, and 1,012 from the die's input ports
into the edge stations. In run 6, 4,574 miss; the largest group is again the
router's outputs into the edge stations (951). The router's views give a
clock-to-output of about 250 ps at the fast corner, while the top's tree to the
stations, balanced at the slow corner, shrinks less; the die inputs are timed
from the registers' mean arrival with a minimum delay of 0. The repair found no
room in the rows beside the stations for more hold cells (1,282 inserted at
global route in run 5, 5,318 in run 6).

Not done in these runs: detailed routing (the overflow is not zero), extraction and
sign-off of the top.
