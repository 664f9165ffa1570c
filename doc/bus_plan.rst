Bus plan
========

This file is written by ``make bus-plan`` (flow/bus_plan.tcl and flow/bus_plan.py)
from the routed top of route 15 (commit 627eb1c); do not edit it.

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
     - 3948
     - 12,854: M2 26%, M3 18%, M4 38%, M6 16%
     - -0.1
     - 18.7
   * - west receive flits
     - station to the router
     - 512
     - none
     - u\_eng0, u\_eng2
     - 55
     - 6,177: M2 26%, M4 64%, M6 9%
     - 132.9
     - 105.3
   * - west transmit flits
     - router to the station
     - 512
     - u\_station\_w.u\_tx\_data
     - u\_eng0, u\_eng2
     - 11
     - 6,815: M2 5%, M3 6%, M4 45%, M5 9%, M6 34%
     - 243.6
     - 78.6
   * - west transmit flits
     - station to the die pins
     - 512
     - u\_station\_w.u\_tx\_data
     - none
     - 1025
     - 10,164: M2 22%, M3 9%, M4 44%, M6 22%
     - 196.4
     - 43.4
   * - west receive acks
     - die pins to the station
     - 64
     - u\_station\_w.u\_rx\_ack
     - none
     - 426
     - 4,422: M2 25%, M4 51%, M6 17%
     - 3.6
     - 35.1
   * - west receive acks
     - station to the router
     - 66
     - u\_station\_w.u\_rx\_ack
     - none
     - 267
     - 7,923: M2 26%, M3 5%, M4 40%, M6 25%
     - 133.1
     - 117.9
   * - west transmit acks
     - router to the station
     - 64
     - u\_station\_w.u\_tx\_ack
     - none
     - 152
     - 5,323: M2 25%, M3 7%, M4 38%, M6 25%
     - 287.5
     - 58.8
   * - west transmit acks
     - station to the die pins
     - 66
     - u\_station\_w.u\_tx\_ack
     - none
     - 209
     - 6,925: M2 29%, M4 50%, M6 17%
     - 148.6
     - 65.5
   * - east receive flits
     - die pins to the station
     - 512
     - u\_station\_e.u\_rx\_data
     - none
     - 3543
     - 12,177: M2 24%, M3 20%, M4 38%, M6 16%
     - 45.8
     - 15.5
   * - east receive flits
     - station to the router
     - 512
     - none
     - u\_eng1, u\_eng3
     - 50
     - 6,161: M2 22%, M4 69%, M6 8%
     - 107.5
     - 103.5
   * - east transmit flits
     - router to the station
     - 512
     - u\_station\_e.u\_tx\_data
     - u\_eng1, u\_eng3
     - 16
     - 5,166: M3 7%, M4 52%, M5 10%, M6 28%
     - 192.5
     - 54.6
   * - east transmit flits
     - station to the die pins
     - 512
     - u\_station\_e.u\_tx\_data
     - none
     - 2130
     - 12,703: M2 22%, M3 17%, M4 39%, M6 18%
     - 60.2
     - 16.6
   * - east receive acks
     - die pins to the station
     - 64
     - u\_station\_e.u\_rx\_ack
     - none
     - 324
     - 6,098: M2 32%, M4 53%, M6 12%
     - 77.4
     - 38.7
   * - east receive acks
     - station to the router
     - 66
     - u\_station\_e.u\_rx\_ack
     - none
     - 234
     - 6,067: M2 27%, M4 45%, M6 22%
     - 119.0
     - 85.5
   * - east transmit acks
     - router to the station
     - 64
     - u\_station\_e.u\_tx\_ack
     - none
     - 215
     - 2,252: M2 21%, M3 7%, M4 51%, M5 7%, M6 13%
     - 266.1
     - 56.1
   * - east transmit acks
     - station to the die pins
     - 66
     - u\_station\_e.u\_tx\_ack
     - none
     - 255
     - 9,904: M2 21%, M4 43%, M6 31%
     - 13.4
     - 54.6
   * - north receive flits
     - die pins to the station
     - 512
     - u\_station\_n.u\_rx\_data
     - none
     - 3535
     - 10,244: M2 23%, M3 45%, M4 14%, M5 17%
     - 50.0
     - 10.5
   * - north receive flits
     - station to the router
     - 512
     - u\_station\_n.u\_rx\_data
     - none
     - 513
     - 6,656: M2 12%, M3 43%, M4 14%, M5 29%
     - 183.8
     - 65.3
   * - north transmit flits
     - router to the station
     - 512
     - u\_station\_n.u\_tx\_data
     - none
     - 313
     - 8,216: M2 9%, M3 17%, M4 38%, M5 25%, M6 6%
     - 18.3
     - 66.3
   * - north transmit flits
     - station to the die pins
     - 512
     - u\_station\_n.u\_tx\_data
     - none
     - 1454
     - 11,920: M2 16%, M3 34%, M4 22%, M5 18%, M6 7%
     - 52.5
     - 15.6
   * - north receive acks
     - die pins to the station
     - 64
     - u\_station\_n.u\_rx\_ack
     - none
     - 495
     - 1,414: M2 18%, M3 73%, M4 5%
     - 78.5
     - 39.0
   * - north receive acks
     - station to the router
     - 66
     - u\_station\_n.u\_rx\_ack
     - none
     - 72
     - 395: M2 15%, M3 73%, M5 10%
     - 158.4
     - 56.8
   * - north transmit acks
     - router to the station
     - 64
     - u\_station\_n.u\_tx\_ack
     - none
     - 0
     - 380: M3 46%, M4 5%, M5 46%
     - 252.4
     - 70.8
   * - north transmit acks
     - station to the die pins
     - 66
     - u\_station\_n.u\_tx\_ack
     - none
     - 322
     - 1,089: M2 15%, M3 67%, M5 16%
     - 111.8
     - 33.4
   * - south receive flits
     - die pins to the station
     - 512
     - u\_station\_s.u\_rx\_data
     - none
     - 4589
     - 10,622: M2 24%, M3 47%, M4 10%, M5 17%
     - 31.7
     - 42.4
   * - south receive flits
     - station to the router
     - 512
     - u\_station\_s.u\_rx\_data
     - none
     - 512
     - 5,616: M2 10%, M3 46%, M4 6%, M5 37%
     - 244.5
     - 73.5
   * - south transmit flits
     - router to the station
     - 512
     - u\_station\_s.u\_tx\_data
     - none
     - 1
     - 3,402: M3 50%, M5 43%
     - 235.0
     - 55.5
   * - south transmit flits
     - station to the die pins
     - 512
     - u\_station\_s.u\_tx\_data
     - none
     - 1519
     - 6,891: M2 13%, M3 65%, M5 19%
     - 184.0
     - 36.2
   * - south receive acks
     - die pins to the station
     - 64
     - u\_station\_s.u\_rx\_ack
     - none
     - 486
     - 1,009: M2 26%, M3 62%, M4 7%
     - 65.6
     - 45.1
   * - south receive acks
     - station to the router
     - 66
     - u\_station\_s.u\_rx\_ack
     - none
     - 77
     - 740: M2 9%, M3 74%, M5 13%
     - 171.6
     - 68.2
   * - south transmit acks
     - router to the station
     - 64
     - u\_station\_s.u\_tx\_ack
     - none
     - 0
     - 237: M3 70%, M4 6%, M5 24%
     - 247.4
     - 86.3
   * - south transmit acks
     - station to the die pins
     - 66
     - u\_station\_s.u\_tx\_ack
     - none
     - 195
     - 1,053: M2 11%, M3 76%, M5 12%
     - 193.0
     - 38.7
   * - cluster 0 in
     - die pins to the engine
     - 523
     - none
     - none
     - 942
     - 9,484: M3 73%, M5 23%
     - -13.5
     - -4.5
   * - cluster 0 out
     - engine to the die pins
     - 515
     - none
     - none
     - 860
     - 9,294: M3 64%, M5 32%
     - 16.4
     - 69.0
   * - engine 0 to router
     - flits and acks
     - 580
     - none
     - none
     - 160
     - 6,948: M2 17%, M4 56%, M6 26%
     - 140.8
     - 75.9
   * - router to engine 0
     - flits and acks
     - 578
     - none
     - none
     - 0
     - 6,948: M4 21%, M6 79%
     - 161.5
     - 58.2
   * - configuration of engine 0
     - relay bank to the engine
     - 38
     - none
     - none
     - 38
     - 168: M2 27%, M3 59%, M5 9%
     - 111.3
     - 51.3
   * - status of engine 0
     - engine to the relay bank
     - 144
     - none
     - none
     - 186
     - 1,798: M2 17%, M3 30%, M4 35%, M5 10%, M6 5%
     - 81.7
     - 83.4
   * - cluster 1 in
     - die pins to the engine
     - 523
     - none
     - none
     - 1125
     - 9,698: M3 71%, M5 24%
     - -20.3
     - -0.7
   * - cluster 1 out
     - engine to the die pins
     - 515
     - none
     - none
     - 837
     - 9,300: M3 67%, M5 29%
     - 1.0
     - 40.7
   * - engine 1 to router
     - flits and acks
     - 580
     - none
     - none
     - 200
     - 6,996: M2 18%, M4 56%, M6 25%
     - 93.7
     - 66.3
   * - router to engine 1
     - flits and acks
     - 578
     - none
     - none
     - 0
     - 6,878: M4 19%, M6 81%
     - 131.9
     - 51.8
   * - configuration of engine 1
     - relay bank to the engine
     - 38
     - none
     - none
     - 39
     - 349: M2 35%, M3 30%, M4 28%, M5 8%
     - 118.8
     - 35.5
   * - status of engine 1
     - engine to the relay bank
     - 144
     - none
     - none
     - 11
     - 1,779: M2 13%, M3 29%, M4 27%, M5 24%
     - 195.5
     - 90.5
   * - cluster 2 in
     - die pins to the engine
     - 523
     - none
     - none
     - 921
     - 9,431: M3 71%, M5 24%
     - -13.6
     - -4.1
   * - cluster 2 out
     - engine to the die pins
     - 515
     - none
     - none
     - 843
     - 9,246: M3 65%, M5 32%
     - 16.4
     - 68.0
   * - engine 2 to router
     - flits and acks
     - 580
     - none
     - none
     - 150
     - 6,949: M2 18%, M4 58%, M6 23%
     - 111.0
     - 71.6
   * - router to engine 2
     - flits and acks
     - 578
     - none
     - none
     - 0
     - 6,945: M4 19%, M6 79%
     - 159.6
     - 60.8
   * - configuration of engine 2
     - relay bank to the engine
     - 38
     - none
     - none
     - 38
     - 288: M2 17%, M3 50%, M4 18%, M5 10%
     - 106.6
     - 51.4
   * - status of engine 2
     - engine to the relay bank
     - 144
     - none
     - none
     - 215
     - 1,699: M2 21%, M3 32%, M4 28%, M5 10%, M6 7%
     - 82.7
     - 94.1
   * - cluster 3 in
     - die pins to the engine
     - 523
     - none
     - none
     - 1131
     - 9,711: M3 72%, M5 23%
     - -20.7
     - -0.4
   * - cluster 3 out
     - engine to the die pins
     - 515
     - none
     - none
     - 836
     - 9,265: M3 68%, M5 28%
     - 2.5
     - 40.8
   * - engine 3 to router
     - flits and acks
     - 580
     - none
     - none
     - 188
     - 7,002: M2 16%, M4 59%, M6 24%
     - 72.6
     - 57.5
   * - router to engine 3
     - flits and acks
     - 578
     - none
     - none
     - 0
     - 6,885: M4 17%, M6 82%
     - 135.7
     - 56.1
   * - configuration of engine 3
     - relay bank to the engine
     - 38
     - none
     - none
     - 38
     - 381: M2 18%, M3 36%, M4 33%, M5 10%
     - 120.0
     - 32.9
   * - status of engine 3
     - engine to the relay bank
     - 144
     - none
     - none
     - 24
     - 2,360: M2 10%, M3 25%, M4 23%, M5 26%, M6 11%, M7 6%
     - 202.4
     - 86.0
