Second route of the router
==========================

Runs: ``make route-router abstract-router`` at ``LAYOUT_THREADS=6`` with the flow
of this record's commit, then ``signoff run signoff/d2d_router.toml -j 3
--record``. The changes answer the three items that the first routed run left
open (runs/records, "Routed partitions").

Static drop at the east edge
----------------------------

The first run read 1.01% (VDD) and 0.90% (VSS) against the router's 0.75% share,
at the east port's output buffers on the band's east edge. The voltage along the
cell row at y = 230.85 um fell from x = 177 um to the edge. That row lies under an
M4 strap, whose place pdngen leaves to no stacked via from M5 to M2, so the row
reaches the grid only through the M3 straps; these repeat every 10.8 um from the
west core edge, and the last one stands 9 um from the east core edge. One more M3
pair 1.5 um inside the east core edge (``edge_straps`` in the router's
configuration) joins those rows to the M4 straps.

East port valid bit into its clock gate
---------------------------------------

Sign-off read -26.0 ps from ``d2d_e_rx_valid`` into the east input port's clock
gate enable (27 ends). The bit comes straight from the port into the gate, the
port's budget put 438 ps outside, and the gate is clocked about 190 ps before the
registers' mean arrival, against which the budget counts; no repair of a path
that short can mend that. A trial that held the gate's clock back with buffers at
the tree moved the 512 registers behind it 117 ps after the mean, and with them
the mean itself, so the enable gained little. The receive valid bits of the west
and east ports now have a budget of their own: 300 ps outside (the top's edge
station 150, a wire of their own along the channel 150), 388 inside
(``constraints/d2d_router.sdc`` and ``signoff/d2d_router.toml``).

Output paths and slews
----------------------

Sign-off read -53.4 ps on three crossbar outputs to the engine pins and 21 pins
over the 320 ps slew limit (the crossbar's select nets, 384 ps). The written-out
repair rounds of the final stage routed the repaired long wires again around
congestion, and the flow's extraction read those slews up to a fifth below
sign-off's. The router's final stage now uses laypnr's routed repair
(``repair_routed_timing``): each round repairs on extracted wires, routes and
extracts again, and is taken back if it loses; late long nets first go again on
faster layers. It runs four rounds with a slew margin of 25%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Second route
   * - Flow's own slack after the final stage (slow setup, fast hold)
     - -108.3 ps, +7.5 ps
     - -13.8 ps, +5.7 ps
   * - Sign-off setup at SS, functional mode
     - -26.0 ps (east input gate, 27 ends); -53.4 ps at the engine pins (3 ends)
     - -3.7 ps (five ends: the engine input ports' flit bits into the entry
       registers); the crossbar outputs pass
   * - Sign-off pins over the slew limit
     - 21, worst 384 ps
     - 144 at SS, 32 at TT and FF: the scan enable's tree and the SRAM clock chains' first buffers
   * - Static drop, VDD and VSS
     - 1.01%, 0.90% (east port's output buffers)
     - 1.05%, 1.57% (the SRAMs' clock chain buffers at (76.3, 399.1) um)
   * - Cells in the final netlist (tap, filler and decap cells aside), hold
       buffers among them
     - 148,175
     - 144,676; 32,387

The east edge is mended: its rows no longer appear among the worst. What the
second run shows instead:

* Slews. The pins over the limit are of two kinds. Most are the scan enable's
  buffer tree (the SE pins of flip-flops in the engine inputs and the crossbar
  outputs, and the inverters that drive them): the flow's constraints hold
  ``scan_en`` at 0 by case analysis in every stage, so no repair buffers its
  nets, while sign-off times them in the shift mode too. The others are the
  inputs of the first buffers of the SRAMs' clock chains (``macro_clkbuf``,
  about 370 ps on the flow's own extraction), which the tree stage places at the
  SRAM pins and feeds from an inner tree buffer up to 100 um away. A trial of
  ``repair_design -case_ports`` on the final database repaired neither.
* Static drop. The worst cells on both rails are those clock-chain buffers, in a
  short row between the SRAM columns at the band's north end: they switch every
  cycle into the SRAMs' clock pins, and the short rows there join the grid only
  through the rails.
* Setup. Five ends miss by up to 3.7 ps at the slow corner in the functional
  mode, each from an engine input port's flit bit (``eng0_in_flit``,
  ``eng2_in_flit``) into an entry register behind its clock gate; hold and the
  shift mode pass at every corner. The flow's own report had the ack switch's
  output ports as its worst ends (-13.8 ps) and these at -2.0 ps and less.

* The run ended its sdc, exceptions, constrained and clocks items in an error:
  the constraint audit session at SS in the functional mode had not finished
  after 60 minutes at the configuration's default patience, while the machine
  ran other layout and check jobs beside it. The first route's run was stopped
  before it reached these items, so the router has no verdict on them yet. The
  whole run fails; its verdicts stand in
  runs/excerpts/signoff_d2d_router.txt, and its figures in runs/signoff.csv.

Next: a flow constraint set that leaves ``scan_en`` free, as sign-off's modes
hold it by case analysis anyway, so that the repairs buffer the enable's tree;
clock chains that start beside their tree buffer and end at the SRAM pin; and
straps in the gaps between the SRAM columns.
