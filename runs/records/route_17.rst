Seventeenth route: the design fault mends
=========================================

Runs: every level synthesized and laid out again on 24 December from a clean build
folder, on a machine with no earlier build, with the RTL of commits ``ef2bdf0`` to
``cde103d`` (engine: commits ``ef2bdf0``, ``76ae68f``, ``08ebb91``, ``3446fa1``,
``2196607``; top: ``986379b``, ``cde103d``) and the flow of commits ``942fc04`` to
``2c4ca35``; the engine laid out three times and the top four times, each top judged
by its flow's final report and two of them by ``signoff run
signoff/d2d_top.toml --only slack``; whole sign-off runs of every level's last
layout. Reports: each run's ``final.log``, ``final.timing.rpt`` and
``final.failing.tsv``, the sign-off runs' ``timing/*/*/setup.rpt``, ``hold.rpt``
and ``max_slew.rpt``, a probe of the engine's slew on the routed database and one
of the top's hold ends at FF.

What the RTL changes do to the layout
-------------------------------------

The engine's synthesized netlist is that of commit ``2196607`` (40,309 cells, digest
``047e5e66``). The top's synthesis takes the routed partitions' views and gave a new
netlist. The router's RTL and flow are unchanged; its synthesized and final
netlists on this machine (final ``d06b3aca``) are not route 16's (``a2a5f49f``):
the flow repeats a layout at a fixed thread count on one machine, and a rebuild of
the router on this machine at 03:53 UTC gave ``d06b3aca`` again.

Engine
------

* First layout (commit ``cda3429``): the engine's layout stages read the cluster
  outputs and ``scan_out`` with a 90 ps setup margin (``LAYOUT_CLUSTER_OUTPUT_MARGIN``).
  On the engine of commit ``2196607`` without it, a trial top missed setup by up to
  59.8 ps on the cluster output buses and 86.5 ps on ``u_eng0`` ``scan_out[2]``: the
  engine used nearly all of its 350 ps output budget on those bits, and the top's
  wires from the engine pins to its ports take up to about 400 ps. Flow: setup
  +0.1 ps at SS, hold +4.5 ps at FF. Sign-off's electrical item failed: 16 scan
  enable buffers at up to 0.326 ns against the 0.32 ns slew limit at SS (an INVx2
  driving 22 inverters, 40 fF). The flow's functional constraints hold ``scan_en``
  at 0, so its timer computed no slew there (60 ps read on the routed database).
* Second and last layout (commit ``8dbef82``): ``scan_en`` named in
  ``held_slew_ports`` with a 25% margin, as in the router, which repairs the enable's
  tree with the port free at global route. Flow: setup +2.8 ps at SS, hold +4.9 ps
  at FF; final netlist ``44714134``, stream ``08b6e641``.

The top
-------

* Top A, on the engine's first layout: flow setup +1.0 ps, hold +0.3 ps. Not judged
  further, since the engine changed.
* Top B, on the engine's last layout: flow setup -16.3 ps on the ``ctl_phase``
  output, -8.1 ps on ``scan_out[33]`` (router), -5.3 ps on two cluster input bits.
  The ``ctl_phase`` register stood in the north strip beside the divider, clocked
  643.6 ps at SS against the core registers' mean of 548.6 ps, with 295 ps of
  wire and buffers over about 440 um to its pin in the middle of the west edge; the
  setup repair stopped at it (each step gained less than its area cost). The
  register now stands in the core reset synchronizer's region at the west hub,
  between its pin and the partitions' feeds (commit ``2c4ca35``).
* Top C, with that placement: flow setup -1.6 ps at SS on ``clu3_in_tdata[269]``
  (one input buffer between the pin and the engine; the layout stages read the
  cluster inputs with a 10 ps margin), hold +0.6 ps. ``signoff run --only slack``:
  setup +0.351 ps, hold -0.619 ps at FF in both modes on
  ``u_station_n.u_tx_data.data_out[83]`` SI, a scan input one cell from its
  driver, which the flow read at +0.62 ps. In the flow's extraction at FF it was
  the only register input under 3 ps of hold.
* Top D (commit ``2c4ca35``): the final stage ends with an ECO on the routed
  database that puts one delay cell (BUFx2) on its own net before every register
  input under 3 ps of hold at FF, and routes it (``pad_hold_endpoints``). One
  input was padded. Flow: setup -1.6 ps at SS (the same cluster input), hold +3.1
  ps at FF, no routing marker and no wiring fault; pending row
  ``route_setup_slack_d2d_top``. ``signoff run --only slack`` at 03:45 UTC: setup
  +0.144 ps, hold +1.487 ps.

The control reset synchronizer on the routed top: both stages of ``u_clock_root.u_ctl_reset_sync``,
``divider``, ``divider_clear`` and ``ctl_rst_previous_n`` have their clock pins on
one net, ``clock_divider_wait13094`` (``make check-clock-point``, which fails on
the case ``tests/cases/checks/clock_point_split.def``).

Sign-off
--------

* Engine, ``signoff run signoff/d2d_engine.toml -j 4 --record``, 03:16 to 03:55 UTC:
  SIGNOFF PASS, 27 items; setup +7.8 ps, hold +3.4 ps
  (runs/excerpts/signoff_d2d_engine.txt).
* Router, ``signoff run signoff/d2d_router.toml -j 4 --record``, 03:03 to 05:45 UTC:
  SIGNOFF FAIL (runs/excerpts/signoff_d2d_router.txt). 25 items pass, among them
  slack (setup +6.1 ps, hold +5.0 ps), electrical, bench, gatesim, the mutants
  (survivors 6, 20, 24, 26 and 96, as in route 16's run), drc, lvs and the
  constraint audit, which took about 2 h 15 min in each mode. ir is open on its row:
  0.878% on VDD and 0.881% on VSS against 0.75% (route 16's router: 0.770% and
  0.934%). clocks fails on port skew: 51.7 ps at SS against 35.45 ps, on the 1,024
  input flit registers of the north link (link 0) at the band's north end, about
  52 ps after the port registers' mean (pending row ``d2d_router:clocks``). Route
  16's router passed that item; this layout's tree has not been repaired for it.
  While the run stood, ``make check-route`` rebuilt the router from its floorplan
  (03:53 to 03:59 UTC), since the engine's floorplan had been written again; the
  rebuild gave the same final netlist.
* Top: the whole run from 04:04 UTC was stopped by the out-of-memory guard at
  about 04:18 UTC, while the protocol model ran beside it and the router's run
  stood; the run from 04:45 UTC was stopped the same way at about 05:00 UTC, with
  the router's run (16.6 GB) beside it. The run from 05:47 to 08:14 UTC, beside
  the engine's function run, the clock-level check and two function runs that the
  project's memory guard stopped, ends SIGNOFF OPEN (runs/excerpts/signoff_d2d_top.txt):
  27 items pass, among them slack (setup +0.144 ps, hold +1.487 ps), clocks,
  electrical, the constraint audit, bench, coverage (99.7% of lines, 98.8% of
  branches), gatesim, power (633.8 mW), the mutants (survivors 27 and 103), lvs and
  drc (486 windows, 06:26 to 08:13 UTC at ``-j 4``); ir reads 4.96% on VDD and
  5.09% on VSS at the router's middle (pending row ``d2d_top:ir``), and levels
  fails on the router's run (pending row ``d2d_top:levels``).

Flat timing and other checks
----------------------------

* ``make check-flat-timing``, 05:20 to 05:45 UTC (runs/excerpts/flat_timing_*),
  with the engine's wires as its sign-off run extracted them and the router's and
  the top's as their flows extracted them: setup -3.5 ps at SS in the functional
  mode on the cluster buses into engines 1 and 3 and -0.8 ps into engine 0 (TNS
  -47.9 ps; route 16: -5.5 ps), hold +3.0 ps at FF; the shift mode passes (hold
  +7.5 ps at FF).
* ``make eqcheck``: the routed netlists of every level are equivalent to the RTL
  (04:06 UTC).
* ``make check-scan-d2d_engine`` and ``check-scan-d2d_router``: every chain shifts
  (8 chains each, 13,215 and 30,968 flops).
* ``make check-route``, ``check-clock-point``, ``check-floorplan-*``,
  ``check-bump-sources`` and ``check-fourstate-rtl`` pass; ``make model`` passes
  (transport_faults 197,032 states, transport_resets 4,945,570, transport_ack_loss
  10,922,200 in 172 s, ack_pipeline 71,400).
* Final netlists: 427,889 cells (4 x 57,573 + 142,905 + 54,692, taps, fillers and
  decaps aside), 11.21% SLVT; 250,176 synthesized (4 x 40,309 + 76,345 + 12,595).

Bench after the whole runs
--------------------------

The engine's whole run left mutants 21 (the SYNC-ACK's tag compare in the window
stuck at 1) and 96 (a running replay's restart stuck at 0) alive, both in logic
that the mends changed, where the unit bench tests them but the top bench did not.
Commit ``8e8b40c`` adds to the top bench a NAK of base + 2 during a replay of the
whole window (run ack_return, every engine) and two SYNC-ACKs with wrong tags while
an engine waits for its own (run sync_faults). With mutant 96 the bench fails
("the replay goes on with seq 528, 17 cycles after NAK(516) ... stopped it"), with
mutant 21 it fails ("data flit seq 429 sent before the SYNC-ACK", "BAD_ACKS goes
from 0 to 1 for two SYNC-ACKs whose tags are not the tag of its SYNC"); both runs
pass on the RTL. The engine's function run on that bench (``signoff run
signoff/d2d_engine.toml --only lock,design,bench,gatesim,coverage,mutants``, 05:49
to 06:05 UTC) caught mutant 96 but not 21: the sign-off command applies that
mutant to the compare of one destination index, and the task exercised index 3
alone. Commit ``9c00c82`` runs the wrong-tag SYNC-ACKs on all eight destinations
of engine 2 (0.4% more bench cycles); with the compare stuck at 1 for any one
index from 0 to 7 the bench fails (index 0: "engine 2 / chiplet 0: data flit seq
816 sent before the SYNC-ACK"; index 5: "engine 2 / chiplet 8: BAD_ACKS goes from
10 to 11 for two SYNC-ACKs whose tags are not the tag of its SYNC"). The whole runs
ran on the bench before these commits.

* ``make check-clock-levels`` at 07:26 UTC passes at SS, TT and FF
  (runs/excerpts/clock_levels.txt).
* ``make check-idle-power`` at 08:26 UTC fails: its four-state workload run on the
  RTL stops at cycle 39, where the first SYNC of every engine leaves with a bad
  CRC, since ``SYNC_EPOCH``, which no reset clears since commit ``cde103d``, starts
  at X. ``make check-top-ir``, which takes that run's activity, was not run, nor was
  the scan flush of the top's chains.
