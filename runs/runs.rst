Runs
====

Every layout run so far stopped at placement or, for the partitions' first
clock trees, at global routing, timed at the slow corner (with ideal clocks
before the tree), scan flip-flops, clock gates, 5% derates and 21 ps setup
uncertainty from the constraints. Hold figures need a clock tree, and DRC
figures detailed routing, which no run has reached. Overflow is the share of the area
over capacity in global routing, or its estimate where marked.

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

The records are in runs/records/, one file each.
