Fifteenth route of the top
==========================

Runs: on a new machine, a clean rebuild of route 14 (commit c4c31df; every final
netlist equal by digest to the earlier build's), then the router at commit 923bbb0
and the top eight times until route 15 at commit 627eb1c; ``signoff run
signoff/d2d_router.toml -j 3 --record`` on the router's new layout from 21:32 UTC
on 22 December; for the top, ``make check-clock-levels``, ``make
check-flat-timing`` and its whole sign-off run (below). Reports: each run's
``final.log`` and ``final.timing.rpt``, route 14's sign-off report
(runs/excerpts/signoff_d2d_top.txt), and probes of the register clock arrivals
by station and of the cluster port paths at SS and FF.

Findings and changes
--------------------

* Port skew (route 14: 915 of 4,646 port registers more than 35.45 ps from the
  mean at SS). By station, the north station's registers came 45 ps after the
  mean of the top's registers at SS on the extracted wires, and the east station's
  up to 38 ps before it, although the hubs met within 10 ps on the estimated
  wires at the clock tree stage; on the global routes the north hub was 23 ps late.
  At the final stage, on the wires extracted after detailed routing, waiting
  buffers now come out of the hubs that are late and go in ahead of those that
  are early, and each partition's clock pin is held back until its registers'
  mean (the pin's arrival plus the mean that its abstract writes beside its
  timing views) meets the top's (``balance_level_clocks``). Route 15 took two
  waiting buffers out of the north hub; the stations' registers then lie between
  530.2 and 559.4 ps against a mean of 546.5 ps at SS.
* The control reset synchronizer's first stage, whose D is the ctl_rst_n pin,
  now takes the tree's clock; the second stage stays on the divider's early clock
  and leads no scan chain.
* The hub balance at the clock tree stage added a buffer to the earliest hub
  while it lay 10 ps or more behind the latest. With buffers of 24 to 26 ps the
  three hubs overtook each other in turn until the loop's limit of 40 buffers
  (core registers at 803 ps against 618). It now stops when one more buffer would
  not narrow the spread (13 buffers).
* Cluster ports. With the engines' registers near the top's mean, the east
  engines' cluster inputs met setup, and the cluster outputs missed it by 26 ps at
  SS behind three hold buffers (98 ps at SS) whose path met hold at FF by 86 ps:
  earlier stages had put them in. At the final stage, hold buffers that drive one
  load on a path that misses setup come out where the hold slack through them,
  less 5 ps, covers their delay, once before the repair round and once more after
  it on the extracted wires (433 and 420 on route 15). Placed as BUFx4 in SLVT, the
  cluster outputs' port buffers end resized to BUFx2 and BUFx3, but the final
  stage read -9.8 ps against -22.4 ps with the plain cell.
* Delaying the engines' clock pins 20 ps past the mean was tried: the cluster
  outputs then missed setup by 12.0 ps and the cluster inputs hold at FF by
  18.8 ps. Not kept. The engine's cluster budget (350 ps outside, 30 ps for the
  top's port buffer and strip) leaves the top less than the derates on the two
  clock paths, the engine's and the top's reference register's, take: at SS the
  inputs and outputs miss setup by about 9 ps, and at FF the inputs of the west
  engines miss hold by 4.3 ps, where setup leaves no room for a hold buffer.
* chiplet_id's bound ignores clock latency, while the partitions' views count the
  strap's setup from their clock pins, about 280 ps ahead of their registers: the
  top passed at 1,418 ps and the flat path read 1,467 ps. The top's constraints
  now give the strap 1,118 ps when the partitions stand as views and 1,418 ps when
  their netlists stand under their instances.
* Shift-mode hold (route 14: -10.0 ps at FF on 37 scan inputs between the core
  and control registers). The flow's constraints give the paths between the core
  and control clocks 20 ps more hold uncertainty (``LAYOUT_CROSS_HOLD_MARGIN``).

Route 15
--------

Global route: 340 tracks over the adjusted capacity on 340 gcell edges, 328 of
them short of free tracks; detailed routing and the final stage left no marker
and no wiring fault. Flow figures after the final stage: setup -9.8 ps at SS
(TNS -169 ps, cluster outputs of the east engines and cluster inputs' bit 0),
hold -4.3 ps at FF (cluster inputs of the west engines); 50,069 cells, 22,414 of
them hold buffers.

Sign-off of route 15
--------------------

Two whole runs of the top were started beside the router's whole run, at 23:06
and 23:30 UTC, and stopped: the first by hand and the second by a memory guard at
23:42 UTC, with 1.2 GB of the machine's memory left. Before they stopped, lock,
size, placement, structure, design, crossings, bench, grid, equiv, parasitics,
electrical, corners and rtl passed. ``signoff run --only
slack,clocks,electrical,sdc,exceptions,constrained`` from 00:15 UTC
(runs/excerpts/signoff_d2d_top_only.txt) ends SIGNOFF PARTIAL: electrical, sdc,
exceptions and constrained pass; slack and clocks stay open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 14 (whole run)
     - Route 15 (``--only``)
   * - Setup at SS, functional mode
     - -38.5 ps, 30 ends
     - -11.0 ps, 10 ends (bit 0 of the east engines' cluster inputs)
   * - Hold at FF
     - -10.0 ps in shift mode, 37 ends
     - -2.9 ps (functional), -2.6 ps (shift), 2 ends (bit 0 of the west engines'
       cluster inputs)
   * - Port registers over 35.45 ps from the mean, clk_core at SS
     - 915 of 4,646
     - 1 of 4,648 (the control reset synchronizer's second stage)
   * - Port registers over 70.9 ps from the mean, clk_ctl at SS
     - none
     - 2 of 107 (register block)
   * - Flat timing, setup at SS
     - -81.7 ps
     - -1.7 ps

Not run on route 15: drc, lvs, ir, mutants, coverage, gatesim, power, routing,
macros, levels and the rest of the whole run. The scan flush and the idle power
were not measured again.

Next
----

Give the engine's cluster inputs more of the cycle, or a hold margin at its cluster
input registers, in a new engine layout; take the control reset synchronizer's
second stage off the divider's early clock now that the top's mean is at 551 ps;
balance the register block's control registers on their tree.
