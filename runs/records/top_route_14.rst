Fourteenth route of the top
===========================

Runs: on a new machine, ``make route-engine``, ``make route-router`` and ``make
route-top`` from a clean checkout of commit 67c10a5 (route 13's scripts); then the
router at commit 25aca4a's constraints, and the top three times (a fourth only
renamed the scan delay chain's nets) until route 14 at commit 25aca4a; then
``signoff run signoff/d2d_top.toml -j 4 --record`` alone on the machine from 17:02
UTC on 22 December, ``make check-flat-timing`` and ``make check-clock-levels``.
Reports: each run's ``final.log`` and ``final.failing.tsv``, the sign-off output's
``timing/func/SS/setup.rpt``, and a probe of the router's output nets (driver,
wire length, slew at the pin).

Rebuild
-------

Each level's layout took minutes (engine 2, router 5, top 4 at 8, 6 and 8
threads). The engine's final netlist, DEF and stream and the router's and top's
final netlists came out equal by digest to route 13's (runs/excerpts/scan_final.txt
names those digests), so the engine's whole run of 05:14 UTC stands for its layout.

Findings and changes
--------------------

* Route 13's sign-off read 64 pins over the slew limit, up to 0.60 ns, at the
  north station's inputs. The router's port buffers stood beside the crossbar's
  output registers and drove up to 219 um of wire to the north and south edges;
  the slew at the router's pin was 0.65 ns in the router's own timing, where no
  limit applies to a port, and the router's timing view lumped that wire into a
  44.6 fF output pin capacitance, which no repair at the top can reduce. The
  router's constraints now give its outputs a 200 ps slew limit (constraints of the
  router, "port environment"); the router's repair splits those wires, its flow
  setup figure moved from -13.8 to -9.0 ps, and the top's electrical item passes.
* The core reset synchronizer's output flop stood 65 um into the west half
  channel, clocked at 626 ps against the top's mean of about 550, and its runs to
  the east station and the east engines' reset stages missed setup (flow -39.5 ps,
  sign-off -50.0 ps). The synchronizer and its bypass now stand in a region at the
  clock trunk's west hub (``place_reset_synchronizer``); those ends no longer
  appear among the failing paths.
* The control reset synchronizer's output reaches the epoch logic in the west
  channel from the divider's early clock, 334 ps ahead, through 570 ps of hold
  buffers (flow -41.8 ps). Taking the synchronizer off the early clock was tried:
  the early clock led the core registers by 583 ps in that run, and the
  synchronizer's path to the divider's clear missed by 65.2 ps. Not kept.
* Route 13's sign-off missed hold at FF in shift mode on 23 AXI4-Lite inputs. The
  flow keeps a 10 ps margin there now (``LAYOUT_AXIL_HOLD_MARGIN``); the shift
  mode's hold misses of route 14 are elsewhere (below).
* The scan delay chain named each net after its buffer; sign-off's netlist reader
  refuses a net and a cell of one name. The nets now end in ``_out``.

Route 14
--------

Global route: 341 tracks over the adjusted capacity on 341 gcell edges, 328 of
them short of free tracks; detailed routing and the final stage left no marker
and no wiring fault. Flow figures after the final stage: setup -34.2 ps at SS
(the cluster inputs' bit 0 into each engine, -16.2 to -34.2 ps), hold -0.7 ps at
FF; 47,613 cells, 19,771 of them hold buffers.

Whole sign-off run of 17:02 UTC (runs/excerpts/signoff_d2d_top.txt): slack,
clocks and levels fail, every other item passes. Setup -38.5 ps at SS on 30 ends,
the east engines' cluster inputs: the input delay counts from the top registers'
mean clock arrival (598 ps in the path), and the engines' registers are clocked
before it (east 34.2 ps, west 15.1 ps, ``make check-clock-levels``). Hold
-10.0 ps at FF in shift mode on 37 scan inputs (the register block's and the west
station's). Port skew: the control reset synchronizer's first stage, whose D is
the ctl_rst_n pin, is clocked from the divider's early clock (84 ps against the
mean of 560 ps), and at SS 915 of 4,646 port registers lie more than 35.45 ps
from the mean. Static drop 1.62% (VDD) and 1.89% (VSS) against 2.25%.

Flat timing on every level's routed netlist and the flow's extracted wires: setup
-81.7 ps at SS (chiplet_id into an engine, against its 1,418 ps bound), -13.4 ps
on the cluster 1 and 3 buses; hold -9.5 ps at FF (north port inputs into the
north station) and -7.3 ps in shift mode.

Next
----

Move the engines' clock pins later by the offset that the clock levels give, or
give the cluster inputs' budget to the engine's port registers; take the control
reset synchronizer's first stage off the early clock and keep its second stage
on it; bound the stations' leaf trees' spread; run the router's whole sign-off
on its new layout alone on the machine.
