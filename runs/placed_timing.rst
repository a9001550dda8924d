Placed timing at SS
===================

These runs took the full RTL through synthesis, floorplan, power grid, scan swap, first placement, scan stitching and timing-driven placement (``make place``), and timed the legal placement at SS (0.63 V, 100 C) with 5% derates, 10% on the typical-only macros, the 35 ps setup uncertainty and ideal clocks. The target before routing is a worst slack of -59 ps (5% of the period). Macro timing is typical-only, so every slack here is an estimate.

Die size
--------

At the plan's trial die of 312 x 156 um the placed cells took 18,352 um2, twice the plan's estimate, and utilization came to 75.2% against 54%. The worst slack was -134.7 ps (TNS -10,585 ps), with the worst paths crowded between the cache's tag queue and the data macros. The trial die was set to 368 x 184 um from the measured areas (cells 18,352 um2 and macros 17,416 um2 at 54%, 2:1), and the same netlist then placed at 53.8% with a worst slack of -12.5 ps.

The search for a row to restore in the counter merge buffer was the worst path there, a 128-bit loop built as a chain of 40 gates::

    Startpoint: u_counter.bank[1].u_bank.pending[127]$_DFFE_PP_
    Endpoint: u_counter.bank[1].u_bank.restore_row[0]$_DFFE_PP_
    ...  _127471_/Y (AO331x1_ASAP7_75t_SL)  1081.0
                             -12.5   slack (VIOLATED)

It was rewritten as a two-level search. The next worst, -19.5 ps, ran from the response streams' stop flop at the east edge into the scoreboard's issue decision, and the scoreboard now registers that stop.

Late selects
------------

The next netlist placed at -73.1 ps (TNS -2,562 ps, 133 endpoints). The worst paths ran from the waiting tag writes' set keys through the set compare, the merged tag row and the way compare into the data macro's address and enable, and from the counter merge buffer's row match into its due flag::

    Startpoint: u_cache.g_tag_queue[0].u_tag_queue.g_entry[3].stored_key[2]$_DFF_P_
    Endpoint: u_cache.data_sram[0].way[1].u_macro (addr_in[0])
                             -73.1   slack (VIOLATED)

The queues now compare their keys with the set that the issue register is about to load, one edge early, and the late path only ANDs the registered match with the valid bits. The merge buffer forms its checks for every possible increment and lets the late port match pick one. The same pattern took the stream stop, the error count and the north request word off their late selects.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - utilization
     - worst slack (ps)
     - TNS (ps)
     - hold at SS (ps)
   * - trial die
     - 312 x 156
     - 75.2%
     - -134.7
     - -10,585
     - 7.0
   * - larger die
     - 368 x 184
     - 53.8%
     - -12.5
     - -13.5
     - 6.9
   * - next netlist
     - 368 x 184
     - 54.1%
     - -73.1
     - -2,562
     - 6.9
   * - early compares and selects
     - 368 x 184
     - 54.1%
     - +24.7
     - 0
     - 6.8
   * - counter buffer of seven rows
     - 368 x 184
     - 55.2%
     - -47.9
     - -531
     - 6.8

Counter buffer
--------------

The counter unit's merge buffer then grew from five to seven rows per register file to sustain two atomics per cycle with completions (see Bench findings on the first integrated RTL). Synthesis counted 106,994 cells, and placement came to 55.2% and a worst slack of -47.9 ps (TNS -531 ps), still within the target. The worst paths now run into the merge buffer's due and visit flags from the completion queue and the event head::

    Startpoint: u_counter.cpl_queue[0][7]$_DFFE_PP_
    Endpoint: u_counter.bank[1].u_bank.entry_due[5]$_DFF_P_
                             -47.9   slack (VIOLATED)

They are the first to fix before the clock tree.

Not checked in these runs: hold at FF, a clock tree, routing and extracted parasitics.
