Eighteenth route: the macro clock chains and the epoch's start
==============================================================

Runs: the engine and the router laid out again on 24 December with the flow of
commit ``6c744b4`` (the macro clock chains), the top three times on them (commits
``48af900``, ``fd84a7d`` and ``af4408d``); probes of the router's and the engine's
clock trees on their placed databases of route 17, stage by stage; the routed
router's tree on its flow's extraction; whole sign-off runs of the engine and the
router; the project's checks named below. Reports: each run's ``final.log``,
``final.timing.rpt``, the clock tree stage's log, the sign-off runs' ``clocks``
items, and the probes' tables of every register's clock arrival at SS.

The router's port skew
----------------------

Route 17's router failed sign-off's port skew (51.7 ps against 35.45 ps at SS) on
the north link's input flit registers. A probe ran the clock tree stage of
``flow/cts.tcl`` on route 17's placed router and measured every register's clock
arrival at SS on the placement estimate after each step (the mean over all 30,968
registers, and each link's gated groups against it):

.. list-table::
   :header-rows: 1

   * - Step
     - Mean
     - North input flits
     - South input flits
     - West read flits
   * - tree built
     - 334.9 ps
     - -0.8 ps
     - +1.0 ps
     - -0.7 ps
   * - SRAM clock pins hung
     - 351.1 ps
     - +78.7 ps
     - +69.2 ps
     - -17.0 ps
   * - hold repaired
     - 350.9 ps
     - +77.9 ps
     - +70.6 ps
     - -16.8 ps

The tree builder balanced the gated branches; hanging the 64 SRAM clock pins on
inner buffers of the tree made the registers below those buffers late. Each chain
began with a buffer beside the SRAM pin, so the wire from the inner buffer to the
SRAM, up to about 170 um, lay on the tree's net. The engine's four SRAMs did the
same to its whole tree: 288.7 ps as built, 342.0 ps once hung, with no change of
skew.

Tried on the same placed databases:

* the chain's first buffer (BUFx4) beside the inner buffer, the rest beside the pin:
  router registers 327.2 to 353.4 ps after hold repair (north +5.3 ps, south
  +10.5 ps), but 8 SRAM pins 10 to 70 ps after the registers' mean, a BUFx4
  driving the long wire;
* a BUFx12f as that first buffer: its larger input on the inner buffers' nets made
  the north and south groups +21 and +35 ps;
* a BUFx4 and a BUFx12f beside the inner buffer and the rest beside the pin, each
  pin judged from the second buffer on: router as the first, SRAM pins -5 to +60
  ps; engine SRAM pins up to 105 ps late, where the BUFx12f drove the SRAM pin over
  173 um (256 ps on that wire by the estimate);
* the same, each pin judged from the third buffer on, so that one buffer stands
  beside every SRAM pin (commit ``6c744b4``): router registers 327.2 to 353.2 ps
  (north +5.8 ps, south +9.9 ps), SRAM pins within 15 ps of the target; engine
  tree mean 290.3 ps (registers 280.2 to 298.5 ps), SRAM pins within 8 ps.

On the routed router of route 18, on its flow's extraction, the registers' clock
arrivals at SS span 309.3 to 346.7 ps around a mean of 326.2 ps; each link's input
flit, head and read flit groups lie within 9 ps of the mean.

Partitions
----------

* Engine (flow of ``6c744b4``): flow setup +6.4 ps at SS, hold +8.7 ps at FF, no
  routing marker, no wiring fault; final netlist ``8268a71b``, stream
  ``a221f237``. Its tree is about 50 ps shorter than route 17's.
* Router (flow of ``6c744b4``, six threads): flow setup -8.5 ps at SS, hold +7.4
  ps at FF, no routing marker, no wiring fault; final netlist ``dc79b81b``, stream
  ``c2a66043``.

The top
-------

* Top A (commit ``48af900``, the epoch's start value; synthesized netlist
  ``b9d9420c``): flow setup -313.8 ps at SS on ``clu0_in_tdata[1]`` and -79.3 ps
  into the divider's scan input. The hold pad step had placed a BUFx2 at the
  engine instance's origin, 230 um from the pin that it padded (228 ps on its
  wire). The divider, with the engines' shorter trees, took no waiting buffers and
  stood at 31 ps, and the flow, which leaves ``scan_en`` free, timed the shift path
  from a chain's head flop (659 ps) into it at the core period.
* Top B (commit ``fd84a7d``: pads at their pins; in the layout constraints alone,
  the functional mode left the setup of paths into every SI pin to the shift
  mode): 49 pads, of which six on cluster input bits left them up to 20.7 ps short
  of setup at SS (a pad takes about 36 ps there).
* Top C (commit ``af4408d``: no pad on an end with under 45 ps of setup slack):
  41 pads, eight cluster input bits left out (hold +0.03 to +2.25 ps, setup +9.0
  to +22.5 ps on the flow's extraction); flow setup +0.8 ps at SS, hold +0.1 ps at
  FF. ``signoff run --only slack`` (15:24 to 15:28 UTC): setup -78.6 ps at SS in the
  functional mode from the chain head ``u_station_n.u_tx_data.data_out[339]`` into
  the divider's SI (3 endpoints miss), hold +0.8 ps. Sign-off times setup into SI
  pins in the functional mode although it holds ``scan_en`` at 0, so the layout
  constraints' false path of Top B had hidden from the flow a path that sign-off
  reads.
* Top D (commit ``a56f2fd``): that false path goes; in the functional mode of the
  layout and of sign-off, the five clock root flops on the divider's early clock get
  no setup check at SI (with ``scan_en`` held at 0 a scan flop's next state is D).

* Top E (commit ``f951c99``: surplus hold buffers out on every end within the
  final setup margin of 5 ps): 9 and then 2,398 buffers taken out (410 and 1,217
  ends), 32 pads; flow setup -11.1 ps at SS on ``clu3_in_tdata[421]`` (with the
  layout stages' 10 ps cluster margin), hold +3.1 ps at FF; final netlist
  ``8fae9742``, stream ``1eb113f0``. ``signoff run --only slack`` (15:53 to 15:58
  UTC): setup -1.6 ps at SS on ``clu3_in_tdata[421]`` into engine 3 (three ends,
  2.6 ps in all), hold -1.1 ps at FF in both modes on
  ``u_status_relay_eng2.status_held[94]`` QN to ``status_held[78]`` SI. The
  setup path is the port, one BUFx3 and the engine's pin (26.5 ps of cells and
  wire); the engine's view gives that pin a 43.3 ps setup arc, so the rest lies
  inside the engine (bits 273, 421 and 492 lead the list in engines 1 and 3 alike).

Whole runs
----------

* Engine, 14:14 to 15:15 UTC (``-j 3``): SIGNOFF PASS; setup +9.7 ps at SS, hold
  +8.2 ps at FF, port skew 10.9 ps, drop 0.527% (VDD) and 0.464% (VSS), 55.5 mW,
  mutants 29 of 30 and 15 of 20.
* Router, 14:14 to 16:41 UTC (``-j 4``): every item passes but ir (0.770% on VDD,
  0.838% on VSS, open on its row) and clocks, which passes port skew (20.8 ps at SS,
  19.6 at TT, 20.4 at FF against 35.45 ps) and fails only the pending row of route
  17's port skew, under which nothing failed; SIGNOFF FAIL. Setup +2.4 ps, hold
  +6.6 ps, 389.1 mW, mutants 26 of 30 and 19 of 20, coverage 100% of lines and
  branches.

Checks on route 18
------------------

* ``make eqcheck-engine``, ``eqcheck-router`` and ``eqcheck-top``: equivalent.
* ``make check-scan-d2d_engine`` (8 chains, 13,215 flops) and
  ``check-scan-d2d_router`` (8 chains, 30,968 flops): every chain shifts.
* ``make check-route``: on the top of ``af4408d`` the top's +0.8 ps asked for its
  row to go; on the final layouts of route 18 (17:25 UTC) every level passes, the
  router's -8.5 ps and the top's -11.1 ps within their rows. ``make
  check-clock-point`` passes.
* ``make check-fourstate-rtl`` passes with the flits that leave checked (16 acks);
  ``check-fourstate-epoch-unknown`` fails on the epoch module without its start
  value (``UNKNOWN d2d_w_tx_ack in 16 cycles``); ``check-fourstate-netlist``
  passes.
* ``make bench`` (12 of 12), ``make unit`` and ``make lint`` pass on the RTL of
  ``48af900``.
* ``make check-idle-power`` (15:58 to 16:15 UTC): 5.74%; the netlist runs start
  every register at 0. ``make check-top-ir`` (16:43 to 16:47 UTC): 1.786% on VDD,
  1.900% on VSS.
* ``make check-scan-d2d_top``: the top's 48 chains (89,633 flops) shift.
* ``make check-flat-timing`` (16:48 to 17:11 UTC): setup -3.8 ps at SS on the
  cluster buses into all four engines (TNS -21.4 ps), hold +2.8 ps at FF, shift
  mode passes. ``make check-clock-levels`` (17:05 to 17:23 UTC): the top's
  registers at 615.5 ps mean at SS, the engines' at 617.7 to 619.2 ps, the
  router's at 614.6 ps.
