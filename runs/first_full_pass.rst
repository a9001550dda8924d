First full pass
===============

This pass took the RTL of commit 37df811 through every stage of the flow to GDS on the trial die of 368 x 184 um (``make gds``), and ran the whole sign-off command on the result with four cores (``signoff run signoff/lynden_tae.toml -j 4``). The aim was to see every check, not to pass. The clock tree, routing, extraction, fill and GDS stages were new in this pass. Macro timing is typical-only, so every slack and power figure here is an estimate.

Flow
----

The tree builder took core_clk from the south pin through the clock mux to 27,028 sinks in 7 to 9 levels, and the routed layout met setup and hold at SS and FF in the flow's own timing:

.. code-block:: text

    [INFO CTS-0901]  Latency 313.4 - 338.4 ps, skew 25.1 ps, largest slew at a register 40.1 ps
    setup_worst_slack_ps 31.8
    hold_worst_slack_ps 10.4
    router_markers 0
    cells 127433
    utilization_pct 56.9

Two faults of the flow showed before sign-off. The fillers were placed with one Vt only, and the fill step stopped (DPL-0050, no fillers for the LVT implant). Fillers of all three Vt fixed that, but single-site fillers then brought the layout to 976,000 instances, so the wide gaps now take decap cells and the count fell to 314,000. The GDS merge first copied each kit cell into the layout one by one, which took six minutes; it now reads the kit's layouts into the same layout, where each fills the master of its name.

Sign-off findings
-----------------

The run was stopped after 98 minutes, with the DRC deck through 74 of its 141 windows, 21 of the 50 mutant runs and the routing check part way, to judge the frozen outline instead. The checks that had reported, and what followed from each:

.. list-table::
   :header-rows: 1

   * - check
     - verdict and report line
     - cause and fix
   * - structure
     - FAIL: 2 latches, 21 constant outputs and 10 unread inputs not listed
     - The two latches are the scan lockup latches, the constant outputs are the reserved, source and rsp1 status bits of the response words, and the unread inputs the reserved bits 255 to 246 of the command word. Each is now listed under ``[[allow]]`` with its reason.
   * - crossings
     - FAIL: 125 crossings with no ``[[crossing]]`` entry
     - The reset pins, the registered core reset, the request and acknowledge toggles and the held configuration and status words are listed with their schemes.
   * - rtl
     - FAIL: 3105 of 27318 registers' next states differ from the RTL, all in the cache
     - Synthesis joined the write buffers' key bits with the equal bits of the held lookup sets, so 110 RTL registers have no partner and what they feed differs in the random runs. ``make equivalence`` proves the same netlist equal to the RTL. The registers are listed under ``[[retimed]]``.
   * - slack
     - FAIL in shift mode only: hold -155.6 ps at SS, -126.3 ps at TT, -114.2 ps at FF, from u_ring.u_status_crossing.acknowledge to u_ring.u_status_crossing.u_acknowledge_sync/stage1; 13 endpoints
     - In shift mode scan_clk drives both the ring tree (insertion 85 ps at TT) and the core tree (255 ps), so the paths between them become hold paths, and so do the scan ports. The flow had repaired hold in the functional mode alone. Functional setup and hold passed at SS, TT and FF.
   * - electrical
     - FAIL: 52 pins over the 320 ps slew limit, worst rebuffer1353/A at 386 ps; scan_clk and scan_in[11] with no port buffer
     - The 52 pins are on the scan enable's tree, which repair passes by because scan_en is under case analysis in both modes. A repair had removed scan_in[11]'s buffer, and scan_clk had none.
   * - equiv, lvs, grid, placement, macros, parasitics, corners, coverage, design, bench, size, power, ir
     - PASS
     - LVS traced metal and vias to the cells' pins; the kit has no LVS deck and the macros have no layout.
   * - drc (partial)
     - not judged; markers in the windows that ran
     - Besides the rules that stock blocks also break, the windows held M6.W.2 (50, the M6 pads of the grid's stacked vias from M5 to M8), M4.W.5, M5.W.5, V1.M2.EN.2, M2.A.1, M2.S.2, GCUT.AUX.1 and a few others. The grid now joins M6 to the mesh through M7 straps.
   * - gatesim, mutants, routing, clocks, sdc, constrained, exceptions, goals
     - not reached
     - judged in the next whole run

Clock tree
----------

The project's clock report put the core_clk insertion delay at SS at 288.9 to 327.7 ps against the plan's 300 ps. The clock path of the latest register showed 87 ps spent before the tree's root:

.. code-block:: text

    core_clk (in)                                     4.9    4.9
    clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)        25.0   29.8
    u_core_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_R)    57.1   86.9

The tree builder had buffered the few microns from the pin to the mux, and the RVT mux cell was slow. The mux is now an SLVT cell, and the pin buffer is removed after the tree is built.

Outline
-------

The routed cell area, 20,424 um2 with 288 um2 of taps and 17,416 um2 of macros, set the frozen outline of 379.08 x 189.54 um at 54% (the specification's floorplan section gives the derivation). The same RTL, with the SLVT mux, then routed on the frozen outline:

.. list-table::
   :header-rows: 1

   * - figure
     - trial die, first pass
     - frozen outline
   * - die (um)
     - 368 x 184
     - 379.08 x 189.54
   * - cells (fill aside)
     - 127,433
     - 123,301
   * - utilization (taps aside)
     - 56.9%
     - 53.1%
   * - setup, worst of SS and FF, flow timing (ps)
     - +31.8
     - +31.3
   * - hold, flow timing (ps)
     - +10.4 (functional mode)
     - +8.3 (functional mode, see below)
   * - core_clk insertion at SS, max (ps)
     - 327.7
     - 299.6
   * - router markers
     - 0
     - 0

Two attempts to repair both modes in one session did not take. Sourced after ``set_mode shift``, the shift constraints changed the clocks but the timer still timed the functional scenes, and read with ``read_sdc -mode`` the first named mode dropped the functional constraints. A timing-only sign-off run on the layout of the first attempt still found -121.7 ps of shift hold at SS. The shift mode's hold is now repaired in a stage of its own (``10_shift_hold``) that reads the shift constraints alone, between the clock tree and routing.
