Bus plan
========

This file is written by ``make bus-plan`` (flow/bus_plan.tcl and flow/bus_plan.py)
from the routed top of route 19 of the top (flow of commit 68851df); do not edit it.

Each bus runs in segments between registers, ports and partition pins. For each
segment the table gives the top's station registers that drive or take it, the
partitions whose feedthroughs it passes (such a segment starts at the partition's
feedthrough pins), the buffers and inverters on its nets (repeaters, the hold
buffers among them), its routed wire by layer (the layers that carry at least 5%
of it), and the worst setup slack (slow corner) and hold slack (fast corner) at its ends
in the functional mode, on the flow's own extraction of the routed top with the
partitions' timing views. Segments inside a partition are the partition's own.

.. list-table::
   :header-rows: 1

   * - Bus
     - Segment
     - Ends
     - Stations
     - Feedthrough
     - Repeaters
     - Wire (um) and layers
     - Setup (ps)
     - Hold (ps)
   * - west receive flits
     - die pins to the station
     - 512
     - u\_station\_w.u\_rx\_data
     - none
     - 3761
     - 13,025: M2 27%, M3 17%, M4 38%, M6 16%
     - 46.4
     - 44.5
   * - west receive flits
     - station to the router
     - 512
     - none
     - u\_eng0, u\_eng2
     - 20
     - 6,186: M2 26%, M4 64%, M6 9%
     - 112.3
     - 106.6
   * - west transmit flits
     - router to the station
     - 512
     - u\_station\_w.u\_tx\_data
     - u\_eng0, u\_eng2
     - 75
     - 6,093: M2 6%, M3 6%, M4 52%, M5 6%, M6 30%
     - 171.5
     - 85.9
   * - west transmit flits
     - station to the die pins
     - 512
     - u\_station\_w.u\_tx\_data
     - none
     - 1524
     - 11,506: M2 24%, M3 13%, M4 42%, M6 18%
     - 162.6
     - 53.8
   * - west receive acks
     - die pins to the station
     - 64
     - u\_station\_w.u\_rx\_ack
     - none
     - 369
     - 3,926: M2 28%, M4 51%, M6 14%
     - 73.1
     - 48.9
   * - west receive acks
     - station to the router
     - 66
     - u\_station\_w.u\_rx\_ack
     - none
     - 294
     - 8,470: M2 27%, M3 5%, M4 41%, M6 23%
     - 120.3
     - 124.4
   * - west transmit acks
     - router to the station
     - 64
     - u\_station\_w.u\_tx\_ack
     - none
     - 161
     - 5,571: M2 26%, M3 7%, M4 38%, M6 23%
     - 273.1
     - 81.9
   * - west transmit acks
     - station to the die pins
     - 66
     - u\_station\_w.u\_tx\_ack
     - none
     - 224
     - 6,795: M2 25%, M4 47%, M6 24%
     - 149.6
     - 65.6
   * - east receive flits
     - die pins to the station
     - 512
     - u\_station\_e.u\_rx\_data
     - none
     - 4324
     - 14,230: M2 24%, M3 19%, M4 37%, M6 18%
     - 69.1
     - 27.6
   * - east receive flits
     - station to the router
     - 512
     - none
     - u\_eng1, u\_eng3
     - 27
     - 6,138: M2 23%, M4 70%, M6 7%
     - 96.3
     - 94.9
   * - east transmit flits
     - router to the station
     - 512
     - u\_station\_e.u\_tx\_data
     - u\_eng1, u\_eng3
     - 112
     - 5,514: M2 6%, M3 8%, M4 51%, M5 8%, M6 26%
     - 146.7
     - 64.7
   * - east transmit flits
     - station to the die pins
     - 512
     - u\_station\_e.u\_tx\_data
     - none
     - 1830
     - 12,109: M2 22%, M3 16%, M4 39%, M6 19%
     - 114.0
     - 24.2
   * - east receive acks
     - die pins to the station
     - 64
     - u\_station\_e.u\_rx\_ack
     - none
     - 355
     - 5,278: M2 43%, M4 41%, M6 12%
     - 62.1
     - 34.5
   * - east receive acks
     - station to the router
     - 66
     - u\_station\_e.u\_rx\_ack
     - none
     - 259
     - 7,053: M2 35%, M4 43%, M6 15%
     - 115.8
     - 78.0
   * - east transmit acks
     - router to the station
     - 64
     - u\_station\_e.u\_tx\_ack
     - none
     - 123
     - 4,048: M2 25%, M4 51%, M6 14%
     - 239.0
     - 64.6
   * - east transmit acks
     - station to the die pins
     - 66
     - u\_station\_e.u\_tx\_ack
     - none
     - 267
     - 8,044: M2 16%, M4 39%, M6 41%
     - 61.3
     - 47.4
   * - north receive flits
     - die pins to the station
     - 512
     - u\_station\_n.u\_rx\_data
     - none
     - 3416
     - 10,380: M2 23%, M3 44%, M4 15%, M5 17%
     - 56.4
     - 37.4
   * - north receive flits
     - station to the router
     - 512
     - u\_station\_n.u\_rx\_data
     - none
     - 513
     - 6,958: M2 13%, M3 43%, M4 12%, M5 31%
     - 226.2
     - 54.8
   * - north transmit flits
     - router to the station
     - 512
     - u\_station\_n.u\_tx\_data
     - none
     - 156
     - 7,754: M2 12%, M3 20%, M4 40%, M5 21%
     - 121.0
     - 72.2
   * - north transmit flits
     - station to the die pins
     - 512
     - u\_station\_n.u\_tx\_data
     - none
     - 1567
     - 12,724: M2 16%, M3 34%, M4 20%, M5 18%, M6 9%
     - 40.0
     - 16.6
   * - north receive acks
     - die pins to the station
     - 64
     - u\_station\_n.u\_rx\_ack
     - none
     - 447
     - 1,275: M2 18%, M3 67%, M5 10%
     - 92.9
     - 46.2
   * - north receive acks
     - station to the router
     - 66
     - u\_station\_n.u\_rx\_ack
     - none
     - 65
     - 374: M2 15%, M3 73%, M5 10%
     - 198.8
     - 43.9
   * - north transmit acks
     - router to the station
     - 64
     - u\_station\_n.u\_tx\_ack
     - none
     - 0
     - 404: M3 46%, M5 48%
     - 231.6
     - 96.6
   * - north transmit acks
     - station to the die pins
     - 66
     - u\_station\_n.u\_tx\_ack
     - none
     - 367
     - 1,074: M2 19%, M3 74%
     - 89.5
     - 46.9
   * - south receive flits
     - die pins to the station
     - 512
     - u\_station\_s.u\_rx\_data
     - none
     - 3658
     - 9,690: M2 20%, M3 52%, M4 12%, M5 16%
     - 41.6
     - 20.2
   * - south receive flits
     - station to the router
     - 512
     - u\_station\_s.u\_rx\_data
     - none
     - 512
     - 4,992: M2 11%, M3 66%, M5 20%
     - 271.5
     - 64.4
   * - south transmit flits
     - router to the station
     - 512
     - u\_station\_s.u\_tx\_data
     - none
     - 40
     - 4,435: M3 49%, M5 46%
     - 206.2
     - 64.8
   * - south transmit flits
     - station to the die pins
     - 512
     - u\_station\_s.u\_tx\_data
     - none
     - 2506
     - 8,452: M2 18%, M3 56%, M4 8%, M5 17%
     - 46.6
     - 25.5
   * - south receive acks
     - die pins to the station
     - 64
     - u\_station\_s.u\_rx\_ack
     - none
     - 565
     - 996: M2 30%, M3 59%, M4 7%
     - 57.8
     - 48.8
   * - south receive acks
     - station to the router
     - 66
     - u\_station\_s.u\_rx\_ack
     - none
     - 83
     - 814: M2 9%, M3 80%, M5 10%
     - 194.2
     - 66.3
   * - south transmit acks
     - router to the station
     - 64
     - u\_station\_s.u\_tx\_ack
     - none
     - 0
     - 244: M3 62%, M4 5%, M5 32%
     - 250.6
     - 97.9
   * - south transmit acks
     - station to the die pins
     - 66
     - u\_station\_s.u\_tx\_ack
     - none
     - 251
     - 1,099: M2 14%, M3 79%, M5 5%
     - 162.3
     - 53.2
   * - cluster 0 in
     - die pins to the engine
     - 523
     - none
     - none
     - 542
     - 9,375: M3 63%, M5 32%
     - 20.1
     - 15.1
   * - cluster 0 out
     - engine to the die pins
     - 515
     - none
     - none
     - 1663
     - 10,682: M2 6%, M3 55%, M5 36%
     - 48.9
     - 74.7
   * - engine 0 to router
     - flits and acks
     - 580
     - none
     - none
     - 29
     - 7,014: M2 12%, M4 59%, M6 28%
     - 140.9
     - 68.0
   * - router to engine 0
     - flits and acks
     - 578
     - none
     - none
     - 0
     - 6,941: M4 21%, M6 77%
     - 164.9
     - 76.4
   * - configuration of engine 0
     - relay bank to the engine
     - 38
     - none
     - none
     - 38
     - 257: M2 29%, M3 37%, M4 25%, M5 8%
     - 80.7
     - 56.4
   * - status of engine 0
     - engine to the relay bank
     - 144
     - none
     - none
     - 137
     - 1,907: M2 18%, M3 31%, M4 29%, M5 10%, M6 7%
     - 181.1
     - 68.9
   * - cluster 1 in
     - die pins to the engine
     - 523
     - none
     - none
     - 514
     - 9,374: M3 63%, M5 33%
     - 10.2
     - 9.9
   * - cluster 1 out
     - engine to the die pins
     - 515
     - none
     - none
     - 1650
     - 10,658: M2 6%, M3 57%, M5 35%
     - -0.4
     - 54.8
   * - engine 1 to router
     - flits and acks
     - 580
     - none
     - none
     - 26
     - 6,943: M2 10%, M4 72%, M6 17%
     - 87.0
     - 49.6
   * - router to engine 1
     - flits and acks
     - 578
     - none
     - none
     - 0
     - 6,892: M4 20%, M6 79%
     - 137.0
     - 64.6
   * - configuration of engine 1
     - relay bank to the engine
     - 38
     - none
     - none
     - 53
     - 502: M2 41%, M3 24%, M4 28%
     - 43.3
     - 31.2
   * - status of engine 1
     - engine to the relay bank
     - 144
     - none
     - none
     - 42
     - 1,695: M2 21%, M3 35%, M4 21%, M5 20%
     - 224.4
     - 73.4
   * - cluster 2 in
     - die pins to the engine
     - 523
     - none
     - none
     - 543
     - 9,342: M3 64%, M5 31%
     - 19.3
     - 14.5
   * - cluster 2 out
     - engine to the die pins
     - 515
     - none
     - none
     - 1653
     - 10,552: M2 6%, M3 53%, M5 38%
     - 50.2
     - 75.3
   * - engine 2 to router
     - flits and acks
     - 580
     - none
     - none
     - 31
     - 6,968: M2 12%, M4 70%, M6 17%
     - 136.7
     - 67.9
   * - router to engine 2
     - flits and acks
     - 578
     - none
     - none
     - 2
     - 6,937: M4 20%, M6 78%
     - 175.0
     - 77.5
   * - configuration of engine 2
     - relay bank to the engine
     - 38
     - none
     - none
     - 38
     - 387: M2 22%, M3 39%, M4 29%, M5 9%
     - 62.8
     - 60.3
   * - status of engine 2
     - engine to the relay bank
     - 144
     - none
     - none
     - 208
     - 1,815: M2 21%, M3 35%, M4 25%, M5 8%, M6 7%
     - 158.8
     - 68.5
   * - cluster 3 in
     - die pins to the engine
     - 523
     - none
     - none
     - 514
     - 9,346: M3 60%, M5 35%
     - 10.4
     - 10.4
   * - cluster 3 out
     - engine to the die pins
     - 515
     - none
     - none
     - 1655
     - 10,550: M2 5%, M3 57%, M5 36%
     - 12.7
     - 55.7
   * - engine 3 to router
     - flits and acks
     - 580
     - none
     - none
     - 29
     - 6,953: M2 9%, M4 74%, M6 15%
     - 90.9
     - 56.5
   * - router to engine 3
     - flits and acks
     - 578
     - none
     - none
     - 0
     - 6,879: M4 17%, M6 82%
     - 139.9
     - 63.9
   * - configuration of engine 3
     - relay bank to the engine
     - 38
     - none
     - none
     - 48
     - 531: M2 18%, M3 29%, M4 38%, M5 7%, M6 8%
     - 48.6
     - 34.7
   * - status of engine 3
     - engine to the relay bank
     - 144
     - none
     - none
     - 28
     - 953: M2 18%, M3 39%, M4 28%, M5 9%, M6 5%
     - 230.9
     - 73.9
