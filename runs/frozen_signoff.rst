Sign-off of the frozen outline
==============================

This run judged the first layout on the frozen outline of 379.08 x 189.54 um, built by ``make gds`` at commit e8bdea6, with the whole sign-off command on four cores (``signoff run signoff/lynden_tae.toml -j 4``). The flow had repaired the shift mode's hold in its own stage, kept every port buffer, built the scan enable's tree and joined the grid's M6 straps to the mesh through M7 straps, as the first full pass asked. Slack, power and IR figures rest on the typical-only macro views and are estimates.

Verdicts
--------

The run took 2 hours 24 minutes and ended in SIGNOFF FAIL, with 22 checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or report line
   * - lock, design, size, placement, structure, grid, crossings, macros, corners, parasitics, goals
     - PASS
     - utilization 54.0% with taps, 126,869 placed cells, 101,360 at synthesis
   * - bench, coverage, mutants, gatesim
     - PASS
     - lines 99.9%, branches 99.6%; mutants 90% of all and 90% in control logic; the bench passes on the synthesized and the final netlist from three random starts and from all ones
   * - equiv, lvs
     - PASS
     - final netlist equal to the synthesized one; metal and vias traced to every pin
   * - electrical
     - PASS
     - the scan enable's tree, which failed the first pass, is now within the 320 ps slew limit
   * - routing, drc
     - PASS
     - no router marker, no signal above M7; no DRC marker outside the rules that stock blocks break (132,260 markers in those), in 145 of 722 windows; the M6.W.2 markers of the first pass are gone with the M7 straps
   * - power, ir
     - PASS
     - 119.1 mW at TT on the workload, 103.1 mW of it in the macros; static drop 2.36% (16.5 mV) against 3%
   * - slack
     - FAIL
     - one endpoint of the shift mode at FF, -6.2 ps
   * - rtl
     - FAIL
     - 5240 of 23824 registers' next states differ in the random runs, all in the cache; 592 macro inputs
   * - clocks, sdc, constrained, exceptions
     - ERROR
     - openroad had not finished the timing audit of func at SS after 60 minutes
   * - record
     - ERROR
     - runs/signoff.csv has no row yet


Slack
-----

Functional setup and hold passed at every corner, with the worst setup slack +44.3 ps at SS and the worst hold slack +9.9 ps at FF. One endpoint of the shift mode missed hold at FF:

.. code-block:: text

    fail hold/shift/FF: -0.006243 ns (at least 0), scan_in[9] to
      u_scoreboard.g_entry[0].stored_atomic[164]$_DFF_P_/SI; 1 of 56819 endpoints miss

The flow's own timing of the routed wires under the shift constraints showed the same endpoint at -1.6 ps: routing had moved it after the stage that repairs shift hold on estimated wires. A scripted ECO stage on the routed database, ``11_shift_eco``, now times the routed wires under the shift constraints, pads the ends below 2 ps and routes the changed nets again. On the layout of commit e05096e it took that endpoint from -3.1 ps to +10.1 ps in the flow's timing, at a cost of 690 cells and 12.5 ps of functional setup (+37.4 to +24.9 ps). That layout has not had a whole sign-off run.

Clock tree
----------

The project's clock report on this layout gave a core_clk insertion delay at SS of 296.0 to 328.6 ps, over the plan's 300 ps. The tree builder's BUFx24 between the clock pin and the mux had stayed, because ``remove_buffers`` does not take out a buffer that drives a cell under dont_touch, and the mux had been put under dont_touch first. With the order changed (commit e05096e), the insertion delay is 275.1 to 307.1 ps, still 7 ps over the plan, and the port registers lie within -10.7 and +13.7 ps of their mean arrival against the 58.8 ps limit.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - core_clk insertion at SS, max (ps)
   * - first tree
     - LVT buffers
     - 338 (tree builder's figure)
   * - 1
     - SLVT tree buffers and mux
     - 327.7
   * - 2
     - pin buffer taken out (no port buffer left on the clock pins)
     - 299.6
   * - 3
     - one BUFx6f at each clock pin, mux kept after the tree's buffer is removed
     - 307.1

Not run or not judged
---------------------

The rtl check's random runs disagree with the RTL in the cache, and the first pass's listing of the joined write-buffer registers under ``[[retimed]]`` did not settle it (3105 differing registers before, 5240 after). ``make equivalence`` proves the placed netlist EQUIVALENT to the RTL, and the equiv check proves the final netlist equal to the synthesized one, so the cause is not yet found and the item stays pending.

The timing audit behind clocks, sdc, constrained and exceptions ran beside a CI run and layout runs and did not finish within the default hour. The configuration now sets ``patience = 3``. A run of ``--only slack,clocks,sdc,constrained,exceptions`` on the last layout was started at the end of this work and had not reported when this record was written.

The equivalence check in CI could not decide once the clock muxes were built from an AO22 cell (INCONCLUSIVE after 1,800 s). It now reads both netlists with each mux passing the functional clock, which holds with test_mode at 0 as the job sets it, and proves the placed netlist in about two minutes. CI then passed in a clean clone with an empty HOME in 23 minutes.

