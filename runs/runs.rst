Runs
====

Layout runs, timed at the slow corner (with ideal clocks before the tree), with
scan flip-flops, clock gates, 5% derates and 21 ps setup uncertainty from the
constraints. For routed runs, WNS, TNS and hold are the sign-off command's, from
its whole run; before routing they are the flow's own. Overflow is the share of
the area over capacity in global routing, or its estimate where marked.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2, core)
     - Record
   * - synthesis trial 1
     - def9e42
     - d2d_engine
     - synthesis
     - -316 (estimate)
     - not reported
     - not run
     - not run
     - not run
     - 14,989 cells
     - Engine injection pick at synthesis
   * - placement 1
     - db52a9a
     - d2d_engine
     - placement
     - +2.0
     - 0
     - not run
     - 4.0% (estimate)
     - not run
     - 28,805
     - First placement of every level
   * - placement 1
     - db52a9a
     - d2d_router
     - placement
     - -41.8
     - -955
     - not run
     - 46% (estimate)
     - not run
     - 44,690
     - First placement of every level
   * - placement 1
     - db52a9a
     - d2d_top
     - placement
     - -467.6
     - -6,412
     - not run
     - 1.1% (estimate)
     - not run
     - 183,842
     - First placement of every level
   * - placement 2
     - 04f1fae
     - d2d_engine
     - global route
     - -5.4
     - -5.4
     - not run
     - 5.6%
     - not run
     - 28,802
     - Router band and die redrawn
   * - placement 2
     - 04f1fae
     - d2d_router
     - global route
     - +1.6
     - 0
     - not run
     - 1.7%
     - not run
     - 76,059
     - Router band and die redrawn
   * - placement 2
     - 04f1fae
     - d2d_top
     - global route
     - +7.2
     - 0
     - not run
     - 2.2%
     - not run
     - 223,855
     - Router band and die redrawn
   * - clock tree 1
     - 04f1fae and the tree stage
     - d2d_engine
     - global route after the tree
     - -525
     - -38,100
     - -14.2 (FF)
     - 6.2%
     - not run
     - 28,802
     - First clock trees of the partitions
   * - clock tree 1
     - 04f1fae and the tree stage
     - d2d_router
     - global route after the tree
     - -66
     - -70,100
     - -9.2 (FF)
     - 2.5%
     - not run
     - 76,059
     - First clock trees of the partitions
   * - route 1
     - 5d73f3f
     - d2d_engine
     - routed, GDS
     - met (sign-off)
     - 0
     - met at SS, TT, FF, both modes
     - 0.7% (45 tracks)
     - 0 (router and sign-off deck)
     - 26,741
     - Routed partitions
   * - route 1
     - 4a1b709
     - d2d_router
     - routed, GDS
     - -53.4 (sign-off, port output); -26.0 inside
     - -210 (30 endpoints)
     - met at SS, TT, FF, both modes
     - 4.1% (3,404 tracks)
     - 0 (router, after a second pass)
     - 76,059
     - Routed partitions
   * - route 2
     - bc28f05
     - d2d_router
     - routed, GDS
     - -3.7 (sign-off, five engine-port flit bits)
     - -10 (5 endpoints)
     - met at SS, TT, FF, both modes
     - 2.5% of the area over 100% (4,276 tracks over the adjusted capacity, no
       edge short of tracks)
     - 0 (router)
     - 76,059
     - Second route of the router
   * - global route 3
     - 4a1b709 without 283af43
     - d2d_top
     - global route
     - flow's report only
     - not read
     - not read
     - 0.8% (32,087 tracks)
     - not run
     - 239,803
     - First global routes of the top
   * - global route 4
     - 4a1b709
     - d2d_top
     - global route
     - -397.6 (divider, flow's report)
     - -60,945 (flow)
     - -64,054 (flow)
     - 1.0% (34,958 tracks)
     - not run
     - 239,803
     - First global routes of the top
   * - global route 5
     - 4eb0c71
     - d2d_top
     - global route
     - -208.2 (flow)
     - -19,178 (flow)
     - -80,794 (flow)
     - 0.8% (17,203 tracks)
     - not run
     - 239,803
     - Top clock structure and fifth global route
   * - global route 6
     - 4eb0c71, router's second route
     - d2d_top
     - global route
     - -205.6 (flow)
     - -45,062 (flow)
     - -47,028 (flow)
     - 1.0% (24,260 tracks)
     - not run
     - 239,803
     - Top clock structure and fifth global route
   * - route 3, trial A
     - bc28f05 and scan_en free, SRAM gap straps, chains from the tree buffer
     - d2d_router
     - routed, GDS
     - -63.1 (flow)
     - -2,021 (flow)
     - +8.1 (flow)
     - 2.5% (estimate)
     - 0
     - 76,059
     - Third route of the router
   * - route 3, trial B
     - as trial A, chains from halfway
     - d2d_router
     - routed, GDS
     - -83.8 (flow)
     - -8,454 (flow)
     - +7.2 (flow)
     - not read
     - 0
     - 76,059
     - Third route of the router
   * - route 3
     - 0897098 (flow of bc28f05, six threads)
     - d2d_router
     - routed, GDS
     - -8.4 (flow); sign-off run stopped by the machine's memory
     - -22 (flow)
     - +5.4 (flow)
     - 3,825 tracks over the adjusted capacity, none short of free tracks
     - 0
     - 76,059
     - Third route of the router
   * - global route 7 (scratch)
     - scan and relay changes of 0897098, without two-opt
     - d2d_top
     - global route
     - -229.5 (flow)
     - -6,330 (flow)
     - -5.2 (flow)
     - 912 tracks over the adjusted capacity
     - not run
     - 239,803
     - First route of the top
   * - global route 8 (scratch)
     - 493277b and 0897098 at density 0.7
     - d2d_top
     - global route
     - -50.3 (flow)
     - -774 (flow)
     - -55.9 (flow)
     - 312 tracks over the adjusted capacity
     - not run
     - 239,803
     - First route of the top
   * - global route 9 (scratch)
     - 0897098
     - d2d_top
     - global route
     - -63.3 (flow)
     - -1,913 (flow)
     - -29.7 (flow)
     - 341 tracks over the adjusted capacity
     - not run
     - 239,803
     - First route of the top
   * - route 10
     - 0897098, router's route 3
     - d2d_top
     - detailed route, stopped at 1,575 markers
     - -69.9 (flow, global route)
     - -5,363 (flow, global route)
     - -446.2 (flow, global route)
     - 335 tracks over the adjusted capacity, none short of free tracks
     - 1,575 (router edges)
     - 239,803
     - First route of the top
   * - route 13
     - 3cf862c, router's route 3
     - d2d_top
     - routed, GDS
     - -41.8 (flow)
     - -817 (flow)
     - -5.8 (flow)
     - 418 tracks over the adjusted capacity, none short of free tracks
     - 0
     - 239,803
     - First route of the top
   * - router route 4
     - 25aca4a
     - d2d_router
     - routed, GDS
     - -9.0 (flow)
     - -69 (flow)
     - +4.6 (flow)
     - 3,987 tracks over the adjusted capacity, none short of free tracks
     - 0
     - 76,059
     - Fourteenth route of the top
   * - route 14
     - 25aca4a, router's route 4
     - d2d_top
     - routed, GDS, whole sign-off
     - -38.5
     - -409.5
     - -10.0 (FF, shift)
     - 341 tracks over the adjusted capacity, on 328 edges short of free tracks
     - 0
     - 239,803
     - Fourteenth route of the top
   * - router route 5
     - 923bbb0
     - d2d_router
     - routed, GDS, whole sign-off
     - +0.9
     - 0
     - +3.8 (FF)
     - 3,987 tracks over the adjusted capacity, none short of free tracks
     - 0
     - 76,059
     - Fifteenth route of the top
   * - route 15
     - 627eb1c, router's route 5
     - d2d_top
     - routed, GDS, sign-off of slack, clocks, electrical and the constraints
     - -11.0
     - -58.9
     - -2.9 (FF, func)
     - 340 tracks over the adjusted capacity, on 328 edges short of free tracks
     - 0
     - 239,803
     - Fifteenth route of the top
   * - engine route 2
     - 715d0f1
     - d2d_engine
     - routed, GDS, whole sign-off (SIGNOFF PASS)
     - +1.0
     - 0
     - +8.5 (FF)
     - 18 tracks over the adjusted capacity, none short of free tracks
     - 0
     - 26,741
     - Sixteenth route of the top
   * - route 16
     - 715d0f1, engine route 2, router's route 5
     - d2d_top
     - routed, GDS, whole sign-off (SIGNOFF OPEN: ir, levels), 23 December 09:29 to
       11:28 UTC
     - +4.9
     - 0
     - +4.9
     - 166 tracks over the adjusted capacity, none short of free tracks
     - 0 (drc passes)
     - 239,803
     - Sixteenth route of the top
   * - route 17 (engine 1)
     - cda3429
     - d2d_engine
     - routed, GDS; not judged whole (sign-off's electrical item read 16 scan enable
       buffers over the slew limit)
     - +0.1 (flow)
     - 0 (flow)
     - +4.5 (flow)
     - 33 tracks over the adjusted capacity
     - 0 (flow)
     - 26,741
     - Seventeenth route: the design fault mends
   * - route 17
     - 8dbef82
     - d2d_engine
     - routed, GDS, whole sign-off (SIGNOFF PASS), 24 December 03:16 to 03:55 UTC
     - +7.8
     - 0
     - +3.4
     - 33 tracks over the adjusted capacity
     - 0 (drc passes)
     - 26,741
     - Seventeenth route: the design fault mends
   * - route 17
     - 2c4ca35 (flow and RTL as at 923bbb0)
     - d2d_router
     - routed, GDS, whole sign-off (SIGNOFF FAIL: clocks; ir open), 24 December 03:03 to
       05:45 UTC
     - +6.1
     - 0
     - +5.0
     - 3,667 tracks over the adjusted capacity, none short of free tracks
     - 0 (drc passes)
     - 76,059
     - Seventeenth route: the design fault mends
   * - route 17 (top B)
     - 8dbef82, before 2c4ca35
     - d2d_top
     - routed, GDS; flow only
     - -16.3 (flow, ctl_phase)
     - not read
     - +0.0 (flow)
     - not read
     - 0 (flow)
     - 239,803
     - Seventeenth route: the design fault mends
   * - route 17 (top C)
     - 2c4ca35 without the hold pads
     - d2d_top
     - routed, GDS; ``--only slack``
     - +0.4
     - 0
     - -0.6 (FF, one scan input)
     - not read
     - 0 (flow)
     - 239,803
     - Seventeenth route: the design fault mends
   * - route 17
     - 2c4ca35
     - d2d_top
     - routed, GDS, whole sign-off (SIGNOFF OPEN: ir, levels), 24 December 05:47 to
       08:14 UTC
     - +0.1
     - 0
     - +1.5
     - 366 tracks over the adjusted capacity on 366 gcell edges, 328 of them short of
       free tracks; no routing marker after detailed routing
     - 0 (flow)
     - 239,803
     - Seventeenth route: the design fault mends
   * - route 18
     - 6c744b4
     - d2d_engine
     - routed, GDS, whole sign-off (SIGNOFF PASS), 24 December 14:14 to 15:15 UTC
     - +9.7
     - 0
     - +8.2
     - not read
     - 0 (drc passes)
     - 26,741
     - Eighteenth route: the macro clock chains and the epoch's start
   * - route 18
     - 6c744b4
     - d2d_router
     - routed, GDS, whole sign-off (SIGNOFF FAIL on a stale pending row alone; ir
       open), 24 December 14:14 to 16:41 UTC
     - +2.4
     - 0
     - +6.6
     - not read
     - 0 (flow)
     - 76,059
     - Eighteenth route: the macro clock chains and the epoch's start
   * - route 18 (top C)
     - af4408d
     - d2d_top
     - routed, GDS; ``--only slack``
     - -78.6 (SI of the divider)
     - -148.0
     - +0.8
     - not read
     - 0 (flow)
     - 239,803
     - Eighteenth route: the macro clock chains and the epoch's start
   * - route 18 (top D)
     - a56f2fd
     - d2d_top
     - routed, GDS; ``--only slack``
     - -3.3
     - -10.4
     - +0.5
     - not read
     - 0 (flow)
     - 239,803
     - Eighteenth route: the macro clock chains and the epoch's start
   * - route 18
     - f951c99
     - d2d_top
     - routed, GDS; ``--only slack`` (SIGNOFF FAIL: slack), 15:53 to 15:58 UTC
     - -1.6
     - -2.6
     - -1.1 (FF, one scan path)
     - not read
     - 0 (flow)
     - 239,803
     - Eighteenth route: the macro clock chains and the epoch's start
   * - route 18 (run again)
     - 6c744b4
     - d2d_router
     - routed, GDS, whole sign-off (SIGNOFF OPEN: ir), 24 December 19:57 to 22:32
       UTC
     - +2.4
     - 0
     - +6.6
     - not read
     - 0 (drc passes)
     - 76,059
     - Nineteenth route: the engine's cluster input margin and the top's hold pads
   * - route 19
     - 68851df
     - d2d_engine
     - routed, GDS, whole sign-off (SIGNOFF PASS), 24 December 20:08 to 21:05 UTC
     - +7.8
     - 0
     - +6.1
     - not read
     - 0 (drc passes)
     - 26,741
     - Nineteenth route: the engine's cluster input margin and the top's hold pads
   * - route 19
     - 68851df
     - d2d_top
     - routed, GDS; ``--only slack`` (passes), 20:20 to 20:24 UTC
     - +19.6
     - 0
     - +5.6
     - not read
     - 0 (flow)
     - 239,803
     - Nineteenth route: the engine's cluster input margin and the top's hold pads
   * - route 19
     - 68851df
     - d2d_top
     - routed, GDS, whole sign-off (SIGNOFF OPEN: ir, a tool row; levels), 24
       December 22:33 UTC to 25 December 01:06 UTC
     - +19.6
     - 0
     - +5.6
     - not read
     - 0 (drc passes)
     - 239,803
     - Nineteenth route: the engine's cluster input margin and the top's hold pads

Function runs of the sign-off command (``--only lock,design,bench,mutants``):

.. list-table::
   :header-rows: 1

   * - Commit
     - Level
     - Bench runs passed
     - Mutants, all modules
     - Mutants, control
     - Record
   * - 1a76f2b
     - d2d_top
     - 6 of 12 (bench items 9 of 15)
     - not run
     - not run
     - Injection rate of 571 flits per 1,000 cycles
   * - 9ca718e
     - d2d_top
     - 12 of 12
     - 25 of 30
     - passed
     - First mutant runs
   * - 9ca718e
     - d2d_engine
     - 12 of 12
     - passed
     - passed
     - First mutant runs
   * - 9ca718e
     - d2d_router
     - 12 of 12
     - 25 of 30
     - passed
     - First mutant runs
   * - 1f79b0e
     - d2d_top
     - 12 of 12
     - 28 of 30
     - passed
     - First mutant runs
   * - f4d27c0
     - d2d_router
     - 12 of 12
     - 26 of 30
     - 19 of 20
     - First mutant runs
   * - 8dbef82 (whole run)
     - d2d_engine
     - 12 of 12
     - 28 of 30
     - 14 of 20
     - Seventeenth route: the design fault mends
   * - 8e8b40c
     - d2d_engine
     - 12 of 12
     - 28 of 30 (21 survives)
     - 15 of 20 (96 caught)
     - Seventeenth route: the design fault mends
   * - 9c00c82
     - d2d_engine
     - 12 of 12
     - 29 of 30
     - 15 of 20
     - Seventeenth route: the design fault mends

The records are in runs/records/, one file each.
