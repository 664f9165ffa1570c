Bus plan
========

This file is written by ``make bus-plan`` (flow/bus_plan.tcl and flow/bus_plan.py)
from the routed top of route 14 (commit 25aca4a); do not edit it.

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
     - 3386
     - 11,821: M2 21%, M3 16%, M4 43%, M6 17%
     - 69.4
     - 25.2
   * - west receive flits
     - station to the router
     - 512
     - none
     - u\_eng0, u\_eng2
     - 58
     - 6,180: M2 18%, M4 71%, M6 9%
     - 118.3
     - 106.4
   * - west transmit flits
     - router to the station
     - 512
     - u\_station\_w.u\_tx\_data
     - u\_eng0, u\_eng2
     - 12
     - 6,320: M2 5%, M3 6%, M4 46%, M5 9%, M6 33%
     - 246.0
     - 61.1
   * - west transmit flits
     - station to the die pins
     - 512
     - u\_station\_w.u\_tx\_data
     - none
     - 1026
     - 10,419: M2 19%, M3 9%, M4 51%, M6 19%
     - 193.6
     - 44.7
   * - west receive acks
     - die pins to the station
     - 64
     - u\_station\_w.u\_rx\_ack
     - none
     - 211
     - 4,540: M2 15%, M4 66%, M6 15%
     - 95.3
     - 19.8
   * - west receive acks
     - station to the router
     - 66
     - u\_station\_w.u\_rx\_ack
     - none
     - 313
     - 7,824: M2 22%, M3 6%, M4 43%, M6 23%
     - 108.9
     - 123.5
   * - west transmit acks
     - router to the station
     - 64
     - u\_station\_w.u\_tx\_ack
     - none
     - 134
     - 5,784: M2 26%, M3 7%, M4 42%, M5 5%, M6 20%
     - 270.3
     - 52.2
   * - west transmit acks
     - station to the die pins
     - 66
     - u\_station\_w.u\_tx\_ack
     - none
     - 215
     - 6,552: M2 22%, M4 54%, M6 21%
     - 90.7
     - 71.0
   * - east receive flits
     - die pins to the station
     - 512
     - u\_station\_e.u\_rx\_data
     - none
     - 3890
     - 12,637: M2 22%, M3 18%, M4 37%, M6 20%
     - 12.9
     - 25.6
   * - east receive flits
     - station to the router
     - 512
     - none
     - u\_eng1, u\_eng3
     - 53
     - 6,154: M2 15%, M4 76%, M6 7%
     - 119.2
     - 95.7
   * - east transmit flits
     - router to the station
     - 512
     - u\_station\_e.u\_tx\_data
     - u\_eng1, u\_eng3
     - 16
     - 5,449: M3 8%, M4 53%, M5 9%, M6 25%
     - 185.6
     - 61.6
   * - east transmit flits
     - station to the die pins
     - 512
     - u\_station\_e.u\_tx\_data
     - none
     - 1981
     - 12,618: M2 19%, M3 18%, M4 39%, M5 6%, M6 18%
     - 122.7
     - 2.4
   * - east receive acks
     - die pins to the station
     - 64
     - u\_station\_e.u\_rx\_ack
     - none
     - 258
     - 6,563: M2 14%, M4 71%, M6 12%
     - 75.4
     - 43.9
   * - east receive acks
     - station to the router
     - 66
     - u\_station\_e.u\_rx\_ack
     - none
     - 226
     - 5,485: M2 19%, M4 48%, M6 25%
     - 107.5
     - 78.3
   * - east transmit acks
     - router to the station
     - 64
     - u\_station\_e.u\_tx\_ack
     - none
     - 44
     - 2,919: M2 17%, M4 52%, M5 6%, M6 22%
     - 235.9
     - 38.8
   * - east transmit acks
     - station to the die pins
     - 66
     - u\_station\_e.u\_tx\_ack
     - none
     - 279
     - 9,152: M2 14%, M4 55%, M6 27%
     - 43.7
     - 36.8
   * - north receive flits
     - die pins to the station
     - 512
     - u\_station\_n.u\_rx\_data
     - none
     - 4109
     - 12,882: M2 21%, M3 42%, M4 18%, M5 16%
     - -12.9
     - 5.7
   * - north receive flits
     - station to the router
     - 512
     - u\_station\_n.u\_rx\_data
     - none
     - 514
     - 6,980: M2 12%, M3 43%, M4 13%, M5 31%
     - 118.9
     - 93.7
   * - north transmit flits
     - router to the station
     - 512
     - u\_station\_n.u\_tx\_data
     - none
     - 133
     - 7,783: M2 11%, M3 16%, M4 40%, M5 26%
     - 77.0
     - 27.2
   * - north transmit flits
     - station to the die pins
     - 512
     - u\_station\_n.u\_tx\_data
     - none
     - 1052
     - 11,330: M2 14%, M3 37%, M4 24%, M5 18%, M6 7%
     - 56.1
     - 27.5
   * - north receive acks
     - die pins to the station
     - 64
     - u\_station\_n.u\_rx\_ack
     - none
     - 559
     - 1,387: M2 21%, M3 72%
     - 55.7
     - 40.5
   * - north receive acks
     - station to the router
     - 66
     - u\_station\_n.u\_rx\_ack
     - none
     - 73
     - 498: M2 14%, M3 76%, M5 6%
     - 107.4
     - 83.2
   * - north transmit acks
     - router to the station
     - 64
     - u\_station\_n.u\_tx\_ack
     - none
     - 0
     - 302: M3 72%, M5 22%
     - 295.5
     - 40.9
   * - north transmit acks
     - station to the die pins
     - 66
     - u\_station\_n.u\_tx\_ack
     - none
     - 132
     - 975: M2 9%, M3 84%, M5 5%
     - 137.9
     - 31.3
   * - south receive flits
     - die pins to the station
     - 512
     - u\_station\_s.u\_rx\_data
     - none
     - 3312
     - 8,968: M2 20%, M3 57%, M4 8%, M5 15%
     - 54.8
     - 25.2
   * - south receive flits
     - station to the router
     - 512
     - u\_station\_s.u\_rx\_data
     - none
     - 512
     - 4,744: M2 11%, M3 67%, M5 19%
     - 234.2
     - 78.0
   * - south transmit flits
     - router to the station
     - 512
     - u\_station\_s.u\_tx\_data
     - none
     - 0
     - 4,666: M3 48%, M5 48%
     - 192.7
     - 52.5
   * - south transmit flits
     - station to the die pins
     - 512
     - u\_station\_s.u\_tx\_data
     - none
     - 2947
     - 9,422: M2 20%, M3 53%, M4 11%, M5 16%
     - 75.5
     - 6.8
   * - south receive acks
     - die pins to the station
     - 64
     - u\_station\_s.u\_rx\_ack
     - none
     - 349
     - 785: M2 23%, M3 65%, M4 5%, M5 7%
     - 121.0
     - 34.9
   * - south receive acks
     - station to the router
     - 66
     - u\_station\_s.u\_rx\_ack
     - none
     - 74
     - 750: M2 9%, M3 73%, M5 16%
     - 187.5
     - 70.5
   * - south transmit acks
     - router to the station
     - 64
     - u\_station\_s.u\_tx\_ack
     - none
     - 0
     - 289: M3 69%, M5 25%
     - 256.1
     - 82.2
   * - south transmit acks
     - station to the die pins
     - 66
     - u\_station\_s.u\_tx\_ack
     - none
     - 131
     - 997: M2 10%, M3 84%
     - 226.3
     - 19.8
   * - cluster 0 in
     - die pins to the engine
     - 523
     - none
     - none
     - 570
     - 9,308: M3 75%, M5 23%
     - -27.7
     - 15.2
   * - cluster 0 out
     - engine to the die pins
     - 515
     - none
     - none
     - 526
     - 9,152: M3 72%, M5 26%
     - 20.0
     - 41.9
   * - engine 0 to router
     - flits and acks
     - 580
     - none
     - none
     - 164
     - 6,945: M2 9%, M4 60%, M6 30%
     - 145.2
     - 69.4
   * - router to engine 0
     - flits and acks
     - 578
     - none
     - none
     - 0
     - 6,933: M4 21%, M6 79%
     - 151.7
     - 63.6
   * - configuration of engine 0
     - relay bank to the engine
     - 38
     - none
     - none
     - 38
     - 177: M2 26%, M3 60%, M4 5%, M5 8%
     - 105.7
     - 37.1
   * - status of engine 0
     - engine to the relay bank
     - 144
     - none
     - none
     - 14
     - 1,452: M2 14%, M3 33%, M4 32%, M5 15%
     - 216.9
     - 103.0
   * - cluster 1 in
     - die pins to the engine
     - 523
     - none
     - none
     - 527
     - 9,317: M3 74%, M5 23%
     - -45.8
     - 27.2
   * - cluster 1 out
     - engine to the die pins
     - 515
     - none
     - none
     - 1448
     - 9,588: M3 77%, M5 17%
     - 8.9
     - 30.8
   * - engine 1 to router
     - flits and acks
     - 580
     - none
     - none
     - 195
     - 6,993: M2 12%, M4 65%, M6 23%
     - 122.9
     - 55.5
   * - router to engine 1
     - flits and acks
     - 578
     - none
     - none
     - 0
     - 6,876: M4 19%, M6 80%
     - 112.2
     - 67.1
   * - configuration of engine 1
     - relay bank to the engine
     - 38
     - none
     - none
     - 38
     - 347: M2 29%, M3 29%, M4 32%, M5 9%
     - 85.1
     - 44.0
   * - status of engine 1
     - engine to the relay bank
     - 144
     - none
     - none
     - 0
     - 959: M2 22%, M3 43%, M4 23%, M5 12%
     - 197.1
     - 93.2
   * - cluster 2 in
     - die pins to the engine
     - 523
     - none
     - none
     - 578
     - 9,270: M3 75%, M5 23%
     - -28.6
     - 15.5
   * - cluster 2 out
     - engine to the die pins
     - 515
     - none
     - none
     - 527
     - 9,104: M3 72%, M5 26%
     - 10.7
     - 42.3
   * - engine 2 to router
     - flits and acks
     - 580
     - none
     - none
     - 152
     - 6,941: M2 9%, M4 67%, M6 23%
     - 136.3
     - 67.2
   * - router to engine 2
     - flits and acks
     - 578
     - none
     - none
     - 0
     - 6,931: M4 20%, M6 79%
     - 149.8
     - 65.0
   * - configuration of engine 2
     - relay bank to the engine
     - 38
     - none
     - none
     - 38
     - 251: M2 18%, M3 62%, M4 11%, M5 8%
     - 99.6
     - 40.3
   * - status of engine 2
     - engine to the relay bank
     - 144
     - none
     - none
     - 25
     - 1,667: M2 14%, M3 31%, M4 32%, M5 13%, M6 9%
     - 204.6
     - 103.5
   * - cluster 3 in
     - die pins to the engine
     - 523
     - none
     - none
     - 529
     - 9,266: M3 73%, M5 24%
     - -45.6
     - 27.1
   * - cluster 3 out
     - engine to the die pins
     - 515
     - none
     - none
     - 1469
     - 9,572: M3 77%, M5 17%
     - 8.8
     - 30.9
   * - engine 3 to router
     - flits and acks
     - 580
     - none
     - none
     - 191
     - 6,997: M2 10%, M4 66%, M6 23%
     - 94.8
     - 44.2
   * - router to engine 3
     - flits and acks
     - 578
     - none
     - none
     - 0
     - 6,875: M4 19%, M6 80%
     - 112.7
     - 70.4
   * - configuration of engine 3
     - relay bank to the engine
     - 38
     - none
     - none
     - 38
     - 371: M2 22%, M3 33%, M4 34%, M5 12%
     - 90.0
     - 47.3
   * - status of engine 3
     - engine to the relay bank
     - 144
     - none
     - none
     - 18
     - 1,611: M2 12%, M3 29%, M4 21%, M5 21%, M6 11%, M7 8%
     - 197.0
     - 94.7
