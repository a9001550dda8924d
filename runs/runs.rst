Runs
====

Each row is one run of the flow that decided something. The records beside this table give the paths and the fixes. Slacks are at SS with ideal clocks and rest on the typical-only macro views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - first synthesis, SB_DEPTH 32
     - First synthesis and the scoreboard depth
     - synthesis
     - -1,922 (estimate)
     - 
     - 
     - 
     - 
     - 34,549 with macros
   * - first synthesis, SB_DEPTH 16
     - First synthesis and the scoreboard depth
     - synthesis
     - -2,059 (estimate)
     - 
     - 
     - 
     - 
     - 32,401 with macros
   * - two-level free search
     - First synthesis and the scoreboard depth
     - synthesis
     - -280 (estimate)
     - 
     - 
     - 
     - 
     - 32,586 with macros
   * - trial die 312 x 156
     - Placed timing at SS
     - legal placement
     - -134.7
     - -10,585
     - 7.0
     - not run
     - not run
     - 18,352
   * - die 368 x 184
     - Placed timing at SS
     - legal placement
     - -12.5
     - -13.5
     - 6.9
     - not run
     - not run
     - 18,338
   * - next netlist
     - Placed timing at SS
     - legal placement
     - -73.1
     - -2,562
     - 6.9
     - not run
     - not run
     - 18,683
   * - early compares and selects
     - Placed timing at SS
     - legal placement
     - +24.7
     - 0
     - 6.8
     - not run
     - not run
     - 18,555
   * - counter buffer of seven rows
     - Bench findings on the first integrated RTL
     - legal placement
     - -47.9
     - -531
     - 6.8
     - not run
     - not run
     - 19,305
