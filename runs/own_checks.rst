Own checks on the routed layouts
================================

These are the project's checks of what the sign-off command does not measure, run on the layout of the first whole sign-off run of the frozen outline (commit e8bdea6) and on the closure run's layout (commit 743e080, record "Closure of the frozen design"), with ``make checks``. Each was first seen to fail on a broken input.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - target
     - layout of commit e8bdea6
     - closure layout, commit 743e080
   * - ``make check-targets``: utilization
     - 54%
     - 53.6% (54.0% with taps), 181,113 filler and decap cells left out
     - 54.1% (54.5% with taps), 181,533 filler and decap cells left out, target 53% to 55%
   * - ``make check-targets``: SLVT share
     - at most 25% of cells
     - 4.9% (LVT 7.8%, RVT 87.3%) of 126,869
     - 5.9% (LVT 7.8%, RVT 86.3%) of 131,694
   * - ``make check-targets``: pin sides
     - by interface
     - all 740 signal pins on their edges
     - all 740
   * - ``make clock-report``: core_clk insertion at SS
     - 300 ps or less (plan)
     - 296.0 to 328.6 ps, FAIL
     - 257.6 to 296.8 ps, skew 39.2 ps
   * - ``make clock-report``: port registers from their mean, SS
     - within 58.8 ps
     - -12.1 to +15.8 ps
     - -13.3 to +12.0 ps
   * - ``make clock-report``: ring_clk insertion at SS
     - 300 ps or less
     - 160.6 to 166.9 ps
     - 122.5 to 125.3 ps
   * - ``make reset-sim`` on the routed netlist
     - no control output unknown after reset
     - PASS, cmd_ready high 261 edges after the release
     - PASS, cmd_ready high 261 edges after the release
   * - ``make scan-sim`` on the routed netlist
     - every chain shifts a flush and a pattern
     - PASS, 16 chains of 1,702 or 1,703, 5,237 cycles, 140 s
     - PASS, 16 chains of 1,702 or 1,703, 147 s

The reset simulation watches cmd_ready, event_ready, north_req_valid, north_fill_ready, rsp0_valid, rsp1_valid and ring_out_valid. The scan outputs are data, and show the last flop of each chain, which has no reset. scan_clk's insertion delay (332 ps at SS on the first layout, 312.5 ps on the closure layout) is reported and not judged, since it shifts at 100 MHz.

Self-tests
----------

.. list-table::
   :header-rows: 1

   * - check
     - broken input
     - result
   * - check-targets
     - a DEF with SLVT at 40%, utilization at 17.5% with fillers left out, a pin on the wrong edge, an unplaced cell, a count that disagrees with the DEF's own
     - 5 of 5 failed as they should
   * - clock-report
     - the placed design, which has no tree; a missing DEF
     - both failed
   * - reset-sim
     - the flop behind ring_out_valid made to hold its state; a bound of 50 edges on the reset sequence
     - both failed
   * - scan-sim
     - a copy of the placed netlist with one flop of chain 5 taking another's scan input
     - chain 5 alone failed (length 1701 against 1702, 1,786 mismatches)

Weaknesses
----------

The scan simulation shifts without delays, so hold in the shift path, the lockup latches' timing and capture are left to static timing. Both simulations model the LVT and SLVT cells by their RVT twins. The clock report measures arrivals midway between early and late, so the OCV derate is taken out.
