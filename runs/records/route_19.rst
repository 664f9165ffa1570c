Nineteenth route: the engine's cluster input margin and the top's hold pads
===========================================================================

Runs: the engine laid out again on 24 December with the flow of commit
``68851df``, and the top on it; the router's layout of route 18 stands (its flow
and constraints did not change, and its floorplan's pin file came out equal to
route 18's). ``signoff run --only slack`` of the top, whole sign-off runs of every
level, and the project's checks named below. Reports: the top's sign-off output of
route 18 (``timing/func/SS/setup.rpt``, ``timing/func/FF/hold.rpt``), each
layout's ``final.timing.rpt`` and ``final.log``.

The top's misses on route 18
----------------------------

* Setup -1.6 ps at SS on ``clu3_in_tdata[421]`` into engine 3. The top's part of
  the path is the port and one BUFx3 (26.5 ps); the engine's view gave its pin a
  43.3 ps setup arc. In the engine's own final timing this bit was the worst
  input path (+6.4 ps with the layout stages' 25 ps cluster margin): an input
  BUFx2 drove 22.9 fF of wire at a 187.5 ps slew into two hold buffers, 236 ps from
  pin to register, at a register 40 ps before the engine's mean clock. The top
  read the same path 33 ps worse than the engine's flow (its own clock tree's
  derates and uncertainty on the launch side), so the margin did not cover it.
* Hold -1.1 ps at FF in both modes on ``u_status_relay_eng2.status_held[94]`` QN
  to ``status_held[78]`` SI: the two registers' clocks part five buffers before
  them (0.362 against 0.448 ns at FF), and the flow, which read at least +3.1 ps
  there, had left the path to its hold pad margin of 3 ps.

Changes (commit ``68851df``)
----------------------------

* The engine's layout stages keep a 40 ps setup margin at the cluster inputs
  (``LAYOUT_CLUSTER_SETUP_MARGIN_d2d_engine``, was 25 ps); sign-off and the views
  read the budget as it stands.
* The top's final stage pads every register input under 7 ps of hold at FF (was
  3 ps), up to 300 pads (was 50), still leaving out ends with under 45 ps of setup.

Layouts
-------

* Engine (flow of ``68851df``, 8 threads, about 3 minutes): flow setup +5.0 ps at
  SS (with the 40 ps margin; the worst input is now ``clu_in_tdata[1]``), hold
  +6.1 ps at FF, no routing marker, no wiring fault; final netlist ``c16b67cf``,
  stream ``4049df43``.
* Top (flow of ``68851df``, on the engine above and the router of route 18):
  flow setup +5.5 ps at SS, hold +6.6 ps at FF; the pad step found one end under
  7 ps (``u_eng1/clu_in_tdata[1]``, hold +6.58 ps) and left it out for its setup
  slack (29.8 ps), so no pad was placed; final netlist ``73a5bb0a``, stream
  ``38b36a01``. The partitions' clock levels: the engines' registers 4.0 and -10.8
  ps from the top's mean as predicted, top mean 508.6 ps.
* ``signoff run --only slack`` of the top (20:20 to 20:24 UTC): every timing item
  passes, setup +19.6 ps, hold +5.6 ps; it failed only the pending row
  ``d2d_top:slack``, under which nothing failed, and that row is gone
  (runs/excerpts/signoff_d2d_top_slack_route19.txt).

Checks on route 19
------------------

* ``make eqcheck-engine``, ``eqcheck-top`` and (01:11 UTC) ``eqcheck-router``:
  equivalent.
* ``make check-route`` and ``check-clock-point``: pass; the engine's flow +5.0 ps,
  the router's -8.5 ps within its row, the top's +5.5 ps.
* ``make check-scan-d2d_engine`` (8 chains, 13,215 flops) and
  ``check-scan-d2d_router`` (8 chains, 30,968 flops): every chain shifts. The
  top's flush, first started beside the router's whole run, was stopped by the
  project's memory guard at 20:46 UTC; run again (21:40 to 22:00 UTC), its 48
  chains (89,633 flops) shift (runs/excerpts/scan_final.txt).
* ``make check-flat-timing`` (20:50 to 21:12 UTC), on every level's flow
  extraction (the sign-off runs of the engine and the router had not written
  theirs yet): passes; setup +14.2 ps at SS and hold +27.1 ps in the functional
  mode, hold +7.4 ps at FF; the shift mode passes (hold +8.6 ps at FF).
* ``make check-clock-levels`` (21:12 to 21:31 UTC): at SS the top's registers at
  511.6 ps mean, the west engines' at 513.6 ps, the east engines' at 522.3 and
  522.4 ps, the router's at 511.7 ps. The whole tree is about 100 ps shorter than
  route 18's (615.5 ps): the top's final stage put no waiting buffers at the west
  and east hubs, where route 18's had five each; the cause was not probed.
* The bus plan (document "Bus plan") and the hand-off views of every level
  (``make views``) were written from these layouts.
* ``make check-idle-power`` (22:00 to 22:15 UTC): 5.76% (24.8 mW idle, 431.2 mW
  at full load; runs/excerpts/idle_power.txt).
* ``make check-top-ir`` (22:32 to 22:33 UTC), with the partitions' power from the
  whole runs below: 1.957% on VDD and 2.057% on VSS (runs/excerpts/top_ir.txt).
* ``make check-scan-enable-reach`` (new): the five clock root flip-flops whose SI
  the functional mode does not time for setup each take SE from ``scan_en`` through
  39 to 41 buffers and no inverter; it fails on
  ``tests/cases/checks/scan_enable_inverted.v`` (an inverter and an AND gate on SE).

Whole runs
----------

* Engine of route 19, 20:08 to 21:05 UTC (``-j 3``): SIGNOFF PASS; setup +7.8 ps
  at SS, hold +6.1 ps, port skew 7.5 ps at SS, drop 0.507% (VDD) and 0.716% (VSS),
  55.3 mW, coverage 99.5% of lines and 97.6% of branches, mutants 29 of 30 and 15
  of 20 (runs/excerpts/signoff_d2d_engine.txt).
* Router of route 18 again, 19:57 to 22:32 UTC (``-j 4``), on the RTL of
  ``48af900``: every item passes but ir (0.770% on VDD, 0.838% on VSS, open on its
  row); SIGNOFF OPEN. Setup +2.4 ps, hold +6.6 ps, port skew 20.8 ps at SS, 389.1
  mW, coverage 100%, mutants 26 of 30 and 19 of 20
  (runs/excerpts/signoff_d2d_router.txt).
* Top of route 19, 22:33 to 01:06 UTC (``-j 4``, alone on the machine): every item
  passes but ir (4.98% on VDD and 5.11% on VSS at the router's middle, the
  analysis fault of row ``d2d_top:ir``) and levels (the router's ir); SIGNOFF
  OPEN. Setup +19.6 ps at SS, hold +5.6 ps at FF, port skew 19.9 ps (core) and
  28.9 ps (control) at SS, 633.5 mW, bench, gatesim and coverage (99.7% of lines,
  98.8% of branches) on the RTL of ``48af900``, mutants 29 of 30 and 19 of 20
  (survivors 27; 103), drc and lvs pass (runs/excerpts/signoff_d2d_top.txt). The
  exceptions item names the functional mode's false path at
  ``constraints/d2d_top.sdc`` line 54 as one that needs the project's proof; that
  proof is ``check-scan-enable-reach``.
