Bus plan
========

This file is written by ``make bus-plan`` (flow/bus_plan.tcl and flow/bus_plan.py)
from the routed top of route 13 (commit 3cf862c); do not edit it.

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
     - 3468
     - 13,318: M2 26%, M3 15%, M4 38%, M6 17%
     - 67.8
     - 32.3
   * - west receive flits
     - station to the router
     - 512
     - none
     - u\_eng0, u\_eng2
     - 30
     - 6,220: M2 31%, M4 51%, M6 16%
     - 125.3
     - 139.1
   * - west transmit flits
     - router to the station
     - 512
     - u\_station\_w.u\_tx\_data
     - u\_eng0, u\_eng2
     - 40
     - 7,734: M2 6%, M3 6%, M4 42%, M5 9%, M6 36%
     - 178.6
     - 59.8
   * - west transmit flits
     - station to the die pins
     - 512
     - u\_station\_w.u\_tx\_data
     - none
     - 1027
     - 9,387: M2 23%, M3 10%, M4 46%, M6 19%
     - 129.3
     - 8.7
   * - west receive acks
     - die pins to the station
     - 64
     - u\_station\_w.u\_rx\_ack
     - none
     - 330
     - 5,231: M2 42%, M3 5%, M4 44%, M6 7%
     - 53.3
     - 23.2
   * - west receive acks
     - station to the router
     - 66
     - u\_station\_w.u\_rx\_ack
     - none
     - 243
     - 7,237: M2 13%, M4 34%, M6 41%
     - 129.5
     - 112.9
   * - west transmit acks
     - router to the station
     - 64
     - u\_station\_w.u\_tx\_ack
     - none
     - 344
     - 8,695: M2 40%, M3 8%, M4 41%, M6 8%
     - 106.6
     - 70.0
   * - west transmit acks
     - station to the die pins
     - 66
     - u\_station\_w.u\_tx\_ack
     - none
     - 189
     - 3,968: M2 19%, M4 43%, M6 33%
     - 89.2
     - 22.5
   * - east receive flits
     - die pins to the station
     - 512
     - u\_station\_e.u\_rx\_data
     - none
     - 4066
     - 14,279: M2 25%, M3 22%, M4 33%, M6 17%
     - 37.5
     - -5.8
   * - east receive flits
     - station to the router
     - 512
     - none
     - u\_eng1, u\_eng3
     - 18
     - 6,173: M2 25%, M4 62%, M6 11%
     - 92.6
     - 123.3
   * - east transmit flits
     - router to the station
     - 512
     - u\_station\_e.u\_tx\_data
     - u\_eng1, u\_eng3
     - 481
     - 5,640: M2 8%, M3 10%, M4 48%, M5 8%, M6 25%
     - 161.2
     - 42.6
   * - east transmit flits
     - station to the die pins
     - 512
     - u\_station\_e.u\_tx\_data
     - none
     - 1992
     - 12,648: M2 19%, M3 17%, M4 40%, M5 6%, M6 18%
     - 126.7
     - 50.8
   * - east receive acks
     - die pins to the station
     - 64
     - u\_station\_e.u\_rx\_ack
     - none
     - 339
     - 6,752: M2 23%, M4 51%, M6 21%
     - 66.6
     - 18.9
   * - east receive acks
     - station to the router
     - 66
     - u\_station\_e.u\_rx\_ack
     - none
     - 227
     - 5,706: M2 33%, M3 6%, M4 41%, M6 18%
     - 97.3
     - 100.6
   * - east transmit acks
     - router to the station
     - 64
     - u\_station\_e.u\_tx\_ack
     - none
     - 171
     - 6,921: M2 30%, M4 46%, M6 17%
     - 151.5
     - 44.9
   * - east transmit acks
     - station to the die pins
     - 66
     - u\_station\_e.u\_tx\_ack
     - none
     - 213
     - 5,032: M2 41%, M4 41%, M6 15%
     - 118.4
     - 77.3
   * - north receive flits
     - die pins to the station
     - 512
     - u\_station\_n.u\_rx\_data
     - none
     - 4089
     - 21,172: M2 21%, M3 27%, M4 27%, M5 13%, M6 10%
     - -3.1
     - -12.6
   * - north receive flits
     - station to the router
     - 512
     - u\_station\_n.u\_rx\_data
     - none
     - 667
     - 9,026: M2 9%, M3 24%, M4 21%, M5 29%, M6 9%, M7 8%
     - -21.9
     - 135.3
   * - north transmit flits
     - router to the station
     - 512
     - u\_station\_n.u\_tx\_data
     - none
     - 1264
     - 18,388: M2 18%, M3 14%, M4 27%, M5 15%, M6 16%, M7 10%
     - -0.6
     - 7.7
   * - north transmit flits
     - station to the die pins
     - 512
     - u\_station\_n.u\_tx\_data
     - none
     - 1285
     - 13,014: M2 17%, M3 26%, M4 23%, M5 20%, M6 11%
     - -3.2
     - 52.4
   * - north receive acks
     - die pins to the station
     - 64
     - u\_station\_n.u\_rx\_ack
     - none
     - 598
     - 1,460: M2 24%, M3 65%, M4 7%
     - 56.1
     - -4.5
   * - north receive acks
     - station to the router
     - 66
     - u\_station\_n.u\_rx\_ack
     - none
     - 68
     - 523: M2 14%, M3 49%, M5 33%
     - 82.1
     - 118.5
   * - north transmit acks
     - router to the station
     - 64
     - u\_station\_n.u\_tx\_ack
     - none
     - 171
     - 527: M2 20%, M3 54%, M4 16%, M5 10%
     - 237.6
     - 33.2
   * - north transmit acks
     - station to the die pins
     - 66
     - u\_station\_n.u\_tx\_ack
     - none
     - 347
     - 1,268: M2 17%, M3 56%, M5 22%
     - 18.3
     - 42.9
   * - south receive flits
     - die pins to the station
     - 512
     - u\_station\_s.u\_rx\_data
     - none
     - 2647
     - 7,589: M2 18%, M3 60%, M4 5%, M5 16%
     - 120.6
     - 2.0
   * - south receive flits
     - station to the router
     - 512
     - u\_station\_s.u\_rx\_data
     - none
     - 512
     - 4,942: M2 11%, M3 60%, M5 25%
     - 104.6
     - 106.1
   * - south transmit flits
     - router to the station
     - 512
     - u\_station\_s.u\_tx\_data
     - none
     - 536
     - 4,700: M2 8%, M3 58%, M4 6%, M5 28%
     - 159.5
     - 34.4
   * - south transmit flits
     - station to the die pins
     - 512
     - u\_station\_s.u\_tx\_data
     - none
     - 1024
     - 6,070: M2 11%, M3 67%, M5 19%
     - 174.9
     - 6.2
   * - south receive acks
     - die pins to the station
     - 64
     - u\_station\_s.u\_rx\_ack
     - none
     - 338
     - 1,116: M2 16%, M3 75%, M5 7%
     - 133.8
     - 14.2
   * - south receive acks
     - station to the router
     - 66
     - u\_station\_s.u\_rx\_ack
     - none
     - 72
     - 394: M2 16%, M3 70%, M5 12%
     - 105.6
     - 106.6
   * - south transmit acks
     - router to the station
     - 64
     - u\_station\_s.u\_tx\_ack
     - none
     - 0
     - 441: M3 58%, M5 36%
     - 267.1
     - 65.6
   * - south transmit acks
     - station to the die pins
     - 66
     - u\_station\_s.u\_tx\_ack
     - none
     - 130
     - 820: M2 11%, M3 85%
     - 185.7
     - 5.2
   * - cluster 0 in
     - die pins to the engine
     - 523
     - none
     - none
     - 910
     - 9,415: M3 74%, M5 22%
     - 1.0
     - -4.8
   * - cluster 0 out
     - engine to the die pins
     - 515
     - none
     - none
     - 518
     - 9,234: M3 66%, M5 30%
     - -20.4
     - 36.9
   * - engine 0 to router
     - flits and acks
     - 580
     - none
     - none
     - 173
     - 7,006: M2 14%, M4 53%, M6 31%
     - 72.5
     - 94.4
   * - router to engine 0
     - flits and acks
     - 578
     - none
     - none
     - 301
     - 7,233: M2 13%, M4 32%, M6 53%
     - 129.0
     - 30.3
   * - configuration of engine 0
     - relay bank to the engine
     - 38
     - none
     - none
     - 38
     - 186: M2 35%, M3 56%, M5 6%
     - 76.9
     - 59.5
   * - status of engine 0
     - engine to the relay bank
     - 144
     - none
     - none
     - 29
     - 2,060: M2 26%, M3 29%, M4 26%, M5 6%, M6 6%, M7 7%
     - 247.9
     - 48.5
   * - cluster 1 in
     - die pins to the engine
     - 523
     - none
     - none
     - 1205
     - 9,692: M3 75%, M5 19%
     - -7.5
     - -4.4
   * - cluster 1 out
     - engine to the die pins
     - 515
     - none
     - none
     - 686
     - 9,345: M3 74%, M5 23%
     - 10.6
     - 62.1
   * - engine 1 to router
     - flits and acks
     - 580
     - none
     - none
     - 159
     - 6,997: M2 18%, M4 55%, M6 26%
     - 90.4
     - 87.2
   * - router to engine 1
     - flits and acks
     - 578
     - none
     - none
     - 320
     - 7,033: M2 12%, M4 28%, M6 58%
     - 106.0
     - 31.7
   * - configuration of engine 1
     - relay bank to the engine
     - 38
     - none
     - none
     - 38
     - 380: M2 31%, M3 28%, M4 29%, M5 7%
     - 66.7
     - 63.6
   * - status of engine 1
     - engine to the relay bank
     - 144
     - none
     - none
     - 32
     - 2,505: M2 10%, M3 23%, M4 16%, M5 20%, M6 16%, M7 15%
     - 266.0
     - 52.1
   * - cluster 2 in
     - die pins to the engine
     - 523
     - none
     - none
     - 903
     - 9,413: M3 75%, M5 21%
     - 0.8
     - -4.6
   * - cluster 2 out
     - engine to the die pins
     - 515
     - none
     - none
     - 516
     - 9,180: M3 64%, M5 31%
     - -20.2
     - 37.3
   * - engine 2 to router
     - flits and acks
     - 580
     - none
     - none
     - 155
     - 6,968: M2 20%, M4 55%, M6 24%
     - 86.6
     - 96.5
   * - router to engine 2
     - flits and acks
     - 578
     - none
     - none
     - 278
     - 7,230: M2 11%, M4 29%, M6 57%
     - 125.6
     - 47.6
   * - configuration of engine 2
     - relay bank to the engine
     - 38
     - none
     - none
     - 38
     - 265: M2 29%, M3 56%, M4 8%, M5 7%
     - 76.7
     - 63.1
   * - status of engine 2
     - engine to the relay bank
     - 144
     - none
     - none
     - 16
     - 1,473: M2 28%, M3 32%, M4 15%, M5 8%, M6 7%, M7 10%
     - 254.1
     - 50.6
   * - cluster 3 in
     - die pins to the engine
     - 523
     - none
     - none
     - 1203
     - 9,679: M3 75%, M5 20%
     - -6.8
     - -4.9
   * - cluster 3 out
     - engine to the die pins
     - 515
     - none
     - none
     - 697
     - 9,295: M3 75%, M5 22%
     - 9.4
     - 62.1
   * - engine 3 to router
     - flits and acks
     - 580
     - none
     - none
     - 156
     - 6,994: M2 17%, M4 58%, M6 24%
     - 77.9
     - 83.4
   * - router to engine 3
     - flits and acks
     - 578
     - none
     - none
     - 355
     - 6,979: M2 14%, M4 26%, M6 58%
     - 63.5
     - 34.1
   * - configuration of engine 3
     - relay bank to the engine
     - 38
     - none
     - none
     - 38
     - 384: M2 23%, M3 32%, M4 27%, M5 12%, M6 7%
     - 65.8
     - 65.2
   * - status of engine 3
     - engine to the relay bank
     - 144
     - none
     - none
     - 19
     - 1,761: M2 12%, M3 25%, M4 19%, M5 17%, M6 15%, M7 13%
     - 243.5
     - 52.5
