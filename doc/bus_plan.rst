Bus plan
========

This file is written by ``make bus-plan`` (flow/bus_plan.tcl and flow/bus_plan.py)
from the routed top of route 16 of the top (commit 715d0f1); do not edit it.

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
     - 3081
     - 11,762: M2 24%, M3 15%, M4 41%, M6 18%
     - 101.0
     - 22.1
   * - west receive flits
     - station to the router
     - 512
     - none
     - u\_eng0, u\_eng2
     - 44
     - 6,182: M2 29%, M4 61%, M6 9%
     - 148.0
     - 93.6
   * - west transmit flits
     - router to the station
     - 512
     - u\_station\_w.u\_tx\_data
     - u\_eng0, u\_eng2
     - 12
     - 7,033: M2 6%, M3 5%, M4 46%, M5 7%, M6 35%
     - 155.3
     - 87.7
   * - west transmit flits
     - station to the die pins
     - 512
     - u\_station\_w.u\_tx\_data
     - none
     - 1028
     - 9,669: M2 25%, M3 9%, M4 46%, M6 18%
     - 145.3
     - 4.9
   * - west receive acks
     - die pins to the station
     - 64
     - u\_station\_w.u\_rx\_ack
     - none
     - 268
     - 4,331: M2 29%, M4 54%, M6 13%
     - 107.0
     - 28.1
   * - west receive acks
     - station to the router
     - 66
     - u\_station\_w.u\_rx\_ack
     - none
     - 316
     - 8,024: M2 27%, M3 6%, M4 37%, M6 26%
     - 142.3
     - 109.6
   * - west transmit acks
     - router to the station
     - 64
     - u\_station\_w.u\_tx\_ack
     - none
     - 225
     - 6,833: M2 21%, M3 6%, M4 47%, M6 20%
     - 191.3
     - 90.8
   * - west transmit acks
     - station to the die pins
     - 66
     - u\_station\_w.u\_tx\_ack
     - none
     - 213
     - 5,684: M2 27%, M4 48%, M6 21%
     - 65.7
     - 35.7
   * - east receive flits
     - die pins to the station
     - 512
     - u\_station\_e.u\_rx\_data
     - none
     - 4682
     - 16,138: M2 23%, M3 22%, M4 36%, M6 16%
     - 20.1
     - 47.1
   * - east receive flits
     - station to the router
     - 512
     - none
     - u\_eng1, u\_eng3
     - 37
     - 6,140: M2 23%, M4 69%, M6 7%
     - 120.1
     - 92.9
   * - east transmit flits
     - router to the station
     - 512
     - u\_station\_e.u\_tx\_data
     - u\_eng1, u\_eng3
     - 73
     - 5,159: M2 5%, M3 9%, M4 49%, M5 10%, M6 26%
     - 145.0
     - 76.6
   * - east transmit flits
     - station to the die pins
     - 512
     - u\_station\_e.u\_tx\_data
     - none
     - 1861
     - 13,241: M2 19%, M3 17%, M4 36%, M5 7%, M6 21%
     - 136.7
     - 52.8
   * - east receive acks
     - die pins to the station
     - 64
     - u\_station\_e.u\_rx\_ack
     - none
     - 489
     - 5,184: M2 23%, M4 47%, M6 25%
     - 53.9
     - 45.7
   * - east receive acks
     - station to the router
     - 66
     - u\_station\_e.u\_rx\_ack
     - none
     - 229
     - 7,215: M2 22%, M4 46%, M6 26%
     - 136.4
     - 87.5
   * - east transmit acks
     - router to the station
     - 64
     - u\_station\_e.u\_tx\_ack
     - none
     - 172
     - 5,079: M2 16%, M4 43%, M6 32%
     - 213.8
     - 80.4
   * - east transmit acks
     - station to the die pins
     - 66
     - u\_station\_e.u\_tx\_ack
     - none
     - 232
     - 7,039: M2 23%, M4 51%, M6 22%
     - 141.9
     - 89.0
   * - north receive flits
     - die pins to the station
     - 512
     - u\_station\_n.u\_rx\_data
     - none
     - 3852
     - 11,795: M2 22%, M3 42%, M4 19%, M5 16%
     - 44.8
     - 20.0
   * - north receive flits
     - station to the router
     - 512
     - u\_station\_n.u\_rx\_data
     - none
     - 514
     - 7,302: M2 11%, M3 36%, M4 17%, M5 33%
     - 194.7
     - 50.9
   * - north transmit flits
     - router to the station
     - 512
     - u\_station\_n.u\_tx\_data
     - none
     - 444
     - 8,568: M2 10%, M3 17%, M4 34%, M5 23%, M6 14%
     - 37.1
     - 79.2
   * - north transmit flits
     - station to the die pins
     - 512
     - u\_station\_n.u\_tx\_data
     - none
     - 1529
     - 12,980: M2 15%, M3 30%, M4 21%, M5 22%, M6 10%
     - 63.8
     - 14.8
   * - north receive acks
     - die pins to the station
     - 64
     - u\_station\_n.u\_rx\_ack
     - none
     - 512
     - 1,435: M2 20%, M3 67%, M5 8%
     - 79.2
     - 53.1
   * - north receive acks
     - station to the router
     - 66
     - u\_station\_n.u\_rx\_ack
     - none
     - 71
     - 388: M2 16%, M3 79%
     - 170.1
     - 41.7
   * - north transmit acks
     - router to the station
     - 64
     - u\_station\_n.u\_tx\_ack
     - none
     - 0
     - 405: M3 50%, M5 43%
     - 233.9
     - 83.1
   * - north transmit acks
     - station to the die pins
     - 66
     - u\_station\_n.u\_tx\_ack
     - none
     - 395
     - 1,080: M2 20%, M3 63%, M5 15%
     - 83.1
     - 39.2
   * - south receive flits
     - die pins to the station
     - 512
     - u\_station\_s.u\_rx\_data
     - none
     - 2536
     - 7,314: M2 19%, M3 57%, M4 7%, M5 17%
     - 128.0
     - 11.7
   * - south receive flits
     - station to the router
     - 512
     - u\_station\_s.u\_rx\_data
     - none
     - 512
     - 5,466: M2 9%, M3 58%, M5 28%
     - 272.3
     - 56.3
   * - south transmit flits
     - router to the station
     - 512
     - u\_station\_s.u\_tx\_data
     - none
     - 83
     - 3,324: M3 59%, M5 36%
     - 185.1
     - 71.4
   * - south transmit flits
     - station to the die pins
     - 512
     - u\_station\_s.u\_tx\_data
     - none
     - 2614
     - 9,056: M2 17%, M3 62%, M4 5%, M5 16%
     - 98.8
     - 56.6
   * - south receive acks
     - die pins to the station
     - 64
     - u\_station\_s.u\_rx\_ack
     - none
     - 347
     - 761: M2 24%, M3 64%, M5 8%
     - 138.3
     - 18.9
   * - south receive acks
     - station to the router
     - 66
     - u\_station\_s.u\_rx\_ack
     - none
     - 76
     - 773: M2 9%, M3 76%, M5 14%
     - 210.4
     - 55.1
   * - south transmit acks
     - router to the station
     - 64
     - u\_station\_s.u\_tx\_ack
     - none
     - 0
     - 261: M3 68%, M4 6%, M5 26%
     - 218.9
     - 103.4
   * - south transmit acks
     - station to the die pins
     - 66
     - u\_station\_s.u\_tx\_ack
     - none
     - 133
     - 998: M2 9%, M3 82%, M5 8%
     - 185.7
     - 4.5
   * - cluster 0 in
     - die pins to the engine
     - 523
     - none
     - none
     - 514
     - 9,420: M3 42%, M5 49%, M7 5%
     - 18.4
     - 8.1
   * - cluster 0 out
     - engine to the die pins
     - 515
     - none
     - none
     - 808
     - 9,417: M3 58%, M5 37%
     - 15.1
     - 49.6
   * - engine 0 to router
     - flits and acks
     - 580
     - none
     - none
     - 28
     - 6,994: M2 12%, M4 58%, M6 30%
     - 132.2
     - 73.2
   * - router to engine 0
     - flits and acks
     - 578
     - none
     - none
     - 0
     - 6,954: M4 21%, M6 78%
     - 147.3
     - 55.6
   * - configuration of engine 0
     - relay bank to the engine
     - 38
     - none
     - none
     - 38
     - 183: M2 22%, M3 63%, M4 9%, M5 6%
     - 67.3
     - 38.4
   * - status of engine 0
     - engine to the relay bank
     - 144
     - none
     - none
     - 229
     - 1,918: M2 23%, M3 30%, M4 27%, M5 13%
     - 129.9
     - 102.0
   * - cluster 1 in
     - die pins to the engine
     - 523
     - none
     - none
     - 547
     - 9,453: M3 51%, M5 43%
     - 7.9
     - 7.0
   * - cluster 1 out
     - engine to the die pins
     - 515
     - none
     - none
     - 1335
     - 10,048: M3 57%, M5 36%
     - 32.8
     - 81.3
   * - engine 1 to router
     - flits and acks
     - 580
     - none
     - none
     - 43
     - 6,937: M2 10%, M4 63%, M6 26%
     - 91.5
     - 70.8
   * - router to engine 1
     - flits and acks
     - 578
     - none
     - none
     - 0
     - 6,879: M4 19%, M6 81%
     - 131.8
     - 44.3
   * - configuration of engine 1
     - relay bank to the engine
     - 38
     - none
     - none
     - 56
     - 522: M2 23%, M3 26%, M4 36%, M5 8%, M6 6%
     - 53.4
     - 20.3
   * - status of engine 1
     - engine to the relay bank
     - 144
     - none
     - none
     - 37
     - 2,463: M2 13%, M3 39%, M4 24%, M5 16%
     - 185.6
     - 112.8
   * - cluster 2 in
     - die pins to the engine
     - 523
     - none
     - none
     - 514
     - 9,367: M3 44%, M5 48%, M7 5%
     - 8.8
     - 11.2
   * - cluster 2 out
     - engine to the die pins
     - 515
     - none
     - none
     - 809
     - 9,373: M3 60%, M5 36%
     - 15.6
     - 49.8
   * - engine 2 to router
     - flits and acks
     - 580
     - none
     - none
     - 31
     - 6,970: M2 13%, M4 63%, M6 23%
     - 104.3
     - 71.5
   * - router to engine 2
     - flits and acks
     - 578
     - none
     - none
     - 0
     - 6,943: M4 19%, M6 78%
     - 143.1
     - 57.6
   * - configuration of engine 2
     - relay bank to the engine
     - 38
     - none
     - none
     - 38
     - 261: M2 16%, M3 58%, M4 15%, M5 11%
     - 65.8
     - 40.4
   * - status of engine 2
     - engine to the relay bank
     - 144
     - none
     - none
     - 207
     - 1,326: M2 18%, M3 36%, M4 25%, M5 15%, M6 6%
     - 144.1
     - 99.8
   * - cluster 3 in
     - die pins to the engine
     - 523
     - none
     - none
     - 546
     - 9,412: M3 53%, M5 41%
     - 8.0
     - 7.2
   * - cluster 3 out
     - engine to the die pins
     - 515
     - none
     - none
     - 1326
     - 9,958: M3 56%, M5 36%
     - 32.6
     - 80.6
   * - engine 3 to router
     - flits and acks
     - 580
     - none
     - none
     - 36
     - 6,951: M2 10%, M4 66%, M6 23%
     - 76.6
     - 62.4
   * - router to engine 3
     - flits and acks
     - 578
     - none
     - none
     - 0
     - 6,885: M4 17%, M6 82%
     - 124.3
     - 48.3
   * - configuration of engine 3
     - relay bank to the engine
     - 38
     - none
     - none
     - 59
     - 508: M2 27%, M3 31%, M4 30%, M5 7%, M6 5%
     - 60.0
     - 20.4
   * - status of engine 3
     - engine to the relay bank
     - 144
     - none
     - none
     - 20
     - 1,605: M2 11%, M3 37%, M4 27%, M5 16%, M6 6%
     - 186.5
     - 110.2
