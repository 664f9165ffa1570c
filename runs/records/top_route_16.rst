Sixteenth route of the top
==========================

Runs: the engine and the top laid out eleven times in a second checkout of the flow,
whose last state is commit ``715d0f1``, each trial of the top judged by ``signoff run
signoff/d2d_top.toml --only slack`` (about four minutes) and one by ``--only
clocks,slack``; the engine's whole sign-off run on its layout of ``715d0f1``; the
stopped whole run of route 15 (below). Reports: each run's ``final.log``,
``final.timing.rpt`` and ``final.failing.tsv``, the sign-off setup and hold
reports, ``ir/VSS.current.csv`` of route 15's run, and probes of the engine's
cluster port paths at SS and FF, of the control clock's register arrivals and of
the clock levels of the hubs and partitions.

The whole run of route 15
-------------------------

``signoff run signoff/d2d_top.toml -j 4 --record`` from 03:09 UTC on 23 December,
beside the layout trials, was killed by the kernel's out-of-memory guard at about
04:30 UTC while drc and lvs ran: its Python process held 35 GB. Before that, lock,
placement, size, structure, design, equiv, grid, crossings, parasitics, rtl,
electrical, corners, bench, power, coverage, macros, routing, exceptions,
constrained, sdc, gatesim and mutants passed; slack and clocks were open on their
pending rows, and ir failed: 8.78% on VDD and 12.1% on VSS at the router, against
2.25%. Route 14's whole run had passed ir at 1.62% and 1.89%. Sign-off counts a
hardened partition at the power of its own last run on the same stream, and at
route 14 no run of the router's stream stood; at route 15 the router's run of 21:32
UTC stood, at 388 mW. Its current ran along the M8 straps from the bump columns to
the M7 straps over the router, up to 14.5 mA on one strap segment (1.6 um wide,
0.25 ohm per um).

Findings and changes
--------------------

* Cluster ports (route 15: setup -11.0 ps at SS on bit 0 into the east engines, hold
  -2.9 ps at FF into the west engines). The top reads these paths from the mean
  arrival of its own registers, through the derates of its tree and the engine's,
  where the engine alone reads them against its own mean: bit 0 met setup inside
  the engine by 9.3 ps and hold by 19.9 ps. The engine's layout stages now keep a
  setup margin on the cluster port both ways and a hold margin at its inputs
  (``LAYOUT_CLUSTER_SETUP_MARGIN`` 25, ``LAYOUT_CLUSTER_HOLD_MARGIN`` 21); sign-off
  and the views keep the 350 ps budget. A hold margin of 25 ps put hold buffers on
  every cluster input and left the top's setup on them at -1.4 ps with hold at
  +6.3 ps; 21 ps traded the two.
* The engine's cluster outputs had ended on BUFx2 low-leakage port buffers (130 ps
  edge at the engine pin, 18 fF of the top's wire and port buffer), and the top's
  cluster output buffers, placed as BUFx4 SLVT, were back on BUFx2 by the end of
  placement: both are now placed as BUFx4 SLVT and kept from the repairs
  (``port_output_buffers``, dont_touch). The top's surplus hold buffer removal
  leaves such a buffer's input net alone (the first trial stopped on it).
* Port skew on clk_core (route 15: the control reset synchronizer's second stage,
  387 ps before the mean). It was a port register only as the first flop of its scan
  chain, after scan_in; each chain that the early-clocked flops of the clock root
  lead now starts on the tree's flop nearest them.
* Port skew on clk_ctl (route 15: two register-block registers 99 ps after the
  control mean at SS). The tree builder takes a clock gate as a sink due at its
  registers' arrival, and the gate and its own tree come on top: the register
  block's read registers, behind one gate, came 94 to 105 ps late. At the clock
  tree stage each gate on the control tree whose registers come more than 20 ps
  late now takes its clock from the buffer up its branch whose arrival is nearest
  that much earlier (seven gates; the read registers then came 9 ps late, and the
  control registers' spread was 17 ps before and 26 ps after the mean).
* ctl_phase into the partition feeds (-8.8 ps at SS in two trials): about ten
  buffers across the die from the clock root in the north strip, with only the
  trunk's root in common between the two clocks. The first phase stage of each
  feed now waits one balance buffer at its clock pin.
* Global route and the final stage: the repairs stopped at the cluster inputs,
  which miss setup until the final stage sets the partitions' clock levels, and left
  the ctl_phase output 67.8 ps short at global route; they now close every end
  within reach (``set_opt_config -close_reachable 1``). That alone did not mend
  it: the port passes at sign-off in the later trials.
* Two final rounds: the first round's clock levels move hubs and partition pins by
  25 to 75 ps and its hold repair puts in about 3,000 cells; with one round the last
  route left the engines' scan outputs 34.6 ps short in the flow. The second round
  left no routing marker.
* A hold margin of 5 ps at the die-to-die inputs in the layout stages
  (``LAYOUT_D2D_HOLD_MARGIN``): sign-off had read -0.9 ps at FF on three east port
  bits that the flow met by 0.2 ps before its last route.
* Partition clock levels: with the engines' registers aimed at the top's mean, the
  east engines came 15 ps before it and the west ones 10 ps after it, and the
  cluster inputs met setup by -0.6 to +2.6 ps, while every engine port met hold at
  FF by 12.5 ps or more and every engine output met setup by 93 ps or more. The
  partitions are now aimed 10 ps after the mean (``partition_clock_lag``), which
  puts one buffer before the east engines' and the router's clock pins. Faster
  SLVT input buffers kept from repair at the cluster inputs were tried and not
  kept: the hold repair then buffered behind them and 256 ends missed setup by up
  to 4.8 ps.
* Power mesh: M8 and M9 straps of 1.8 um on an 8 um pitch per rail, the other rail
  4 um away, in place of one 1.6 um strap per rail every 40 um; the bumps stand on
  every fifth crossing of their rail, and their feed points were regenerated (``make
  bump-sources``, 1,144 points per rail). The kit's M8 and M9 take 2 um at most and
  want two cuts a via from 1.805 um.

Route 16
--------

The main checkout, rebuilt at commit ``715d0f1``: the engine's and the router's
final netlists came out equal by digest to the trials' (engine ``bb573ff1``, router
``a2a5f49f``); the top's synthesis ran again on its changed constraints and gave
another netlist (the same RTL; ``make eqcheck-top`` proves the routed top equal to
the RTL), so route 16 is not the trial's layout. Global route: 166 tracks over the
adjusted capacity, none short of free tracks; detailed routing and both final
rounds left no marker and no wiring fault. Flow figures after the final stage:
setup +4.0 ps at SS, hold +0.3 ps at FF; 48,324 cells, 21,163 of them hold buffers.

Sign-off: ``signoff run --only slack`` at 05:37 UTC passes (setup +4.938 ps, hold
+4.878 ps). The whole run from 05:40 UTC passed every item it reached but ir
(4.97% on VDD and 5.10% on VSS at the router, with each partition at its own run's
power) and was killed by the out-of-memory guard at 07:10 UTC during drc, its
Python process holding 42 GB, with a run of drc and lvs alone started beside it
at 07:06 UTC (runs/excerpts/signoff_d2d_top.txt). In the run's
``ir/VSS.current.csv``, 0.49 A of the router's 0.56 A enter it through the M6 to M7
vias of the 20 um column at its middle: the analysis draws a partition's current
at the middle of each of its supply pins (pending row ``d2d_top:ir``). Drc and lvs
were started again alone at 07:13 UTC (``-j 10``) and stopped unfinished at 07:50
UTC after 43 of the deck's 486 windows, about five a minute.

Other runs on route 16: flat timing (setup -5.5 ps at SS on the cluster 1 and 3
buses, hold +3.4 ps at FF), the clock levels (``make check-clock-levels``), the scan
flush of every chain (48 at the top, 8 in the engine), equivalence of the engine
and the top with the RTL.

Whole run of 23 December
------------------------

``signoff run signoff/d2d_top.toml -j 6 --record`` from 09:29 to 11:28 UTC, alone on
the machine, on the same layout (runs/excerpts/signoff_d2d_top.txt): SIGNOFF OPEN,
27 items passed, ir and levels open on their pending rows. Slack passes (setup
+4.938 ps, hold +4.878 ps), and so do electrical, clocks, the constraint items,
equiv, rtl, crossings, bench, coverage, gatesim, power (634.9 mW with each partition
copy at its own run's power), routing, the mutants (survivors 27, 97, 101, 103), lvs
and drc (486 windows, about nine a minute at ``-j 6``; the Python process held at
most 34 GB). ir reads 4.97% on VDD and 5.10% on VSS at the router, as before; levels
fails on the router's run, which fails on its own drop. The figures went to
runs/signoff.csv.

