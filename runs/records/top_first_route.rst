First route of the top
======================

Runs: three global routes of the top in a scratch folder (trials 7 to 9, on the
scripts as they stood at each step), then ``make route-top`` twice, the second at
commit 3cf862c (route 13). All read the engine's abstract of commit 5d73f3f; the
trials read the router's abstract of its trial A, the two make runs the router's
kept third route (runs/records, "Third route of the router"). Reports: each run's
``groute.log``, ``groute.congestion.rpt``, ``groute_repaired.congestion.rpt``,
``droute.drc.rpt`` and ``final.log``, and a count of the nets across cuts of the
west half channel, grouped by what drives and loads them.

Overflow
--------

After the sixth global route 19,000 of its 24,260 tracks of overflow came from
the west half channel between the two west engines. At the cut x = 137 um, 980
nets crossed it against about 500 horizontal tracks: 156 scan wires, 138 nets from
the reset gates of the status relay banks (the gates stood by the engine pins, their
flops in the bank's region) and about 130 ack lane wires of the west port.

* The top's scan chains took each arc of flops in angle order. A half channel runs
  outwards from the die centre, so its flops at every distance have nearly one
  angle, and the chain went back and forth along it. Each arc is now taken nearest
  first from its scan-in port and then untangled by windowed two-opt moves
  (``flow/scan_stitch.tcl``): 156 scan wires across the cut became 40 to 50.
* Each relay bank's region takes the gates that feed only the bank, and spans the
  partition pins that it serves (108.6 to 150.1 um for the west engines in place of
  20 um), so that the wires from the pins drop straight across the channel.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow after global routing (tracks over the adjusted capacity)
     - Setup, flow (slow)
     - Hold, flow (fast)
   * - global route 6
     - (previous record)
     - 24,260
     - -205.6 ps
     - 4,574 ends miss
   * - trial 7
     - chains nearest first; relay regions over their pins, with their reset gates
     - 785 (912 after repair), all at x 110 to 160 um in the west half channel
     - -229.5 ps (read address to the east status banks and back), -122.4 ps
       (a scan link into the clock root's early flops)
     - -5.2 ps
   * - trial 8
     - two-opt; early flops lead their chain; status banks register their word
       (commit 493277b); ``scan_en`` free in the top's flow
     - 344 (312 after repair)
     - -50.3 ps (cluster port bit 0 into each engine)
     - -55.9 ps; 257 ends, die inputs into the west station
   * - trial 9
     - placement density 0.55 in place of 0.7
     - 341
     - -63.3 ps
     - -29.7 ps; 150 ends
   * - route 10
     - the kept router's abstract
     - 335, no edge short of tracks
     - -69.9 ps
     - -446.2 ps (slow): the link from the early scan flops to the next flop
   * - route 13
     - M5 and M6 straps 1.08 um off the partitions; 24 buffers after the early
       scan flops; hold margin 0; one final round
     - 418, no edge short of tracks
     - -63.4 ps
     - -6.5 ps

The overflow that remains is measured against the capacity less the tracks that
the layer adjustments (0.15 on M2 and M3, 0.1 above) hold back for the detailed
router; no gcell edge is short of its free tracks in routes 10 and 13, and the
detailed router finished route 13 without a marker.

Detailed routing
----------------

Route 10 left 1,575 markers, all within 0.1 um of the router's west and east
edges (M6 659, M4 299, M5 248), with VSS in 328 of them. The top's M6 straps
(0.288 um, every 5.4 um) ran to the router's edge, along which the router has
pins on M4 and M6 at their minimum pitch (1,814 and 1,752 on each long edge), so
the straps' ends closed the pins under them. The engines' edges, with M4 pins
only, had two markers. The partitions' grid now has a halo of 1.08 um at its
left and right sides, the most that the rows beside the partitions allow, so the
top's M5 and M6 straps end 1.08 um short of every partition; route 13 routed with
no marker.

The clock root's divider and its clearing flops are clocked from the trunk's root
buffer, about 590 ps (slow) before the registers. As leaders of their chain they
passed setup, but the link to the next flop missed hold by 446 ps, and hold repair
found no room for the buffers in the north strip. The stitch now puts a chain of 24
buffers on that link (``scan_lead_delay_count``), and repair trims it.

In route 10's final stage a second repair round put 1,916 more hold buffers beside
the north station and left 6,495 markers there; one round at a hold margin of 0
routed clean (scratch trial from route 10's routed database, then route 13). The
partitions keep their margin of 5 ps, which covers flat timing at the top.

Route 13
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Routing markers after detailed routing and after the final stage
     - 0 and 0; wiring faults 0
   * - Flow's slack after the final stage
     - setup -41.8 ps at SS (13 ends: the control reset into the epoch
       register, the core reset into the east station and a feed, the north
       station into the router, cluster port bit 0 into each engine); hold -5.8 ps
       at FF
   * - Cells of the top's final netlist
     - 50,618 (19,762 hold buffers among them), tap, filler and decap cells aside
   * - Cell utilization of the top's own area
     - 91.4% of the core less the partitions, fillers and decaps included

Sign-off of this run: see runs/excerpts/signoff_d2d_top.txt.
