Routed partitions
=================

Runs: ``make abstract-engine`` and ``make abstract-router`` (synthesis to the
routed layout and its timing views), then ``signoff run`` whole on each, with the
flow of commits 012470a to 4a1b709. The final stage extracts the routed wires,
repairs setup and hold in two rounds with incremental routing, fills the rows and
writes the netlist and the stream.

.. list-table::
   :header-rows: 1

   * - Figure
     - d2d_engine
     - d2d_router
   * - Cells: synthesis, placement, final netlist (tap, filler and decap cells aside)
     - 40,334; 45,625; 56,875
     - 76,287; 109,883; 148,175
   * - Utilization at the floorplan, routed (cells and SRAMs over the core)
     - 50.6%, 55.3%
     - 31.9%, 39.1%
   * - Tree latency and skew (tree builder)
     - 281 to 297 ps, 16.6 ps
     - 331 to 356 ps, 24.4 ps
   * - Hold buffers at the tree
     - 6,394
     - 25,166
   * - Global-route overflow
     - 45 tracks (0.7% of the area over capacity)
     - 3,404 tracks (4.1%)
   * - Detailed-route violations left
     - 0
     - 0, after a second pass (one short at the west pin wall after the first)

Engine. The last setup miss after the first routed run was u_inject.ready at
-5.4 ps: the cluster's destination bits went through a 16-way table lookup, a
mask with the queues' full flags and a reduction before the ready register,
after the port's 350 ps budget. The RTL now reduces each table entry against the
full flags first, so the destination bits only select one of 16 precomputed bits
(commit d01bd71); the routed engine then had no failing path at the slow corner.
Its first whole sign-off failed only static IR drop, at 0.85% against the
engine's share of 0.75%, at the SRAM clock buffers at the west end of the short
rows between the two SRAM columns: wider M6 straps changed nothing there (0.848%),
and M3 straps every 5.4 um in place of 10.8 um put one beside those buffers. Two
further faults were found by that run: the credit returns ``e2r_credit`` and
``e2r_ack_credit`` had no port delay, so sign-off took them as asynchronous
inputs, and the control inputs missed hold by up to 14 ps in shift mode, which
the flow did not time. Both are constraint changes of commit 4a1b709.

Router. The first whole sign-off (before its latest run) gave:

::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 21 pins over; worst rebuffer10622/A 0.3838 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
           fail setup/func/SS: -0.026032 ns (at least 0), d2d_e_rx_valid to
             g_link[1].u_input_port.u_input_gate.u_cell/ENA; 27 of 64652 endpoints miss
           fail output_setup/func/SS: -0.053409 ns (at least 0),
             u_crossbar.g_output[6].flit_register[16]$_DFF_P_/QN to eng2_out_flit[16]

The output path runs from a crossbar output register through a chain of INVx5
repeaters, one of them driving 36 fF, to the engine pin; the input path is the
east port's valid bit, which gates the input register's clock, and a clock gate is
clocked about 190 ps before the registers behind it. The flow's own report of the
final stage read these paths as worse (-108 ps on ``eng2_out_flit[16]``), and its
repair on the routed layout only resized cells. They are left to an ECO stage on
the routed database, which has not been written.

Not run here: an ECO stage, and the whole sign-off of the top, which is not
routed (First global routes of the top).
