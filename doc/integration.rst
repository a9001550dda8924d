Lynden-TAE integration
======================

Lynden-TAE is one flat, routed ASAP7 block of 379.08 x 189.54 um that contains 18 SRAM macros. The adapter top places two copies of it. This guide gives what you need to place, power, clock and time a copy from its hand-off views alone, without the block's flow or the sign-off installation. The ports and their protocols are described in the Lynden-TAE interface, and the implementation in the Lynden-TAE specification.

Every figure below was measured on the routed layout of commit 743e080, the closure run's database (runs, record "Closure of the frozen design"), the stage ``12_final`` with 131,694 cells at 54.1% utilization by the flow's final summary, unless it names another run. Release 1.1 rebuilt the layout with the same pins, pin order, constraints and macro placement, and its committed pin table and top constraints come out unchanged. Its own figures (121,603 cells, 52.9% utilization, the clock tree's insertion delay and the slacks) are in the README and in runs, record "Release 1.1"; the figures below were not measured again on it. Each section names the report its figures come from. Times are in ps and loads in fF, as in the block's constraints.

Views
-----

You build the views with ``make handoff``. They are written to ``build/handoff/`` and are not kept in the repository. The two files that the top reuses as they are, the pin table and the top constraints, are kept under ``constraints/handoff/`` as well.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``lynden_tae.gds``
     - the flow's GDS, with the SRAMs as abstracts, since the kit has no layout for them
   * - abstract
     - ``lynden_tae.lef``
     - outline, pins on their layers, and every layer from M1 to M9 blocked over the outline
   * - timing
     - ``lib/lynden_tae.{ss,tt,ff}.lib``
     - one Liberty view a corner, functional mode, with early and late arcs
   * - netlist
     - ``lynden_tae.v``
     - the routed netlist, with fill and tap cells
   * - parasitics
     - ``spef/lynden_tae.{ss,tt,ff}.spef``
     - routed wires at each corner
   * - constraints
     - ``sdc/lynden_tae.{func,shift}.sdc``
     - the block's constraints of each mode, with every value a number
   * - pin table
     - ``constraints/handoff/lynden_tae.pins.csv``
     - every signal pin and supply strap, with its edge, order, layer and position
   * - top constraints
     - ``constraints/handoff/lynden_tae.top.sdc``
     - clocks, their relation, port budgets and resets, for the top to reuse

The kit has one set of extraction rules, so each corner's SPEF file is extracted with the same rules and is not scaled for its corner.

The views are written from the routed database. The synchronizers keep their module boundary, so their cells have a ``/`` inside a flat name (``u_reset.u_core_sync/stage1$_DFF_P_``). Their nets match between the netlist and the SPEF, as the flat timing of the view check shows.

Each Liberty view is written in a session of its own, with only that corner's cells loaded. The views are written from the functional constraints with the driving cells and the derates left out. A driving cell on the clock port would be counted into every arc, and the derates are yours to apply (see `Port timing`_). The views also leave out the exceptions that name an end point (``-to``), which are the bound between the two clocks and the bound on ``scan_out``, so a path under them is timed as an ordinary one and may look tighter than it is.

Placement and keep-outs
-----------------------

The abstract blocks M1 to M9 over the whole outline, so you cannot route across the block. Signal pins are 0.024 um wide and reach 0.084 um into the block, on M4 at the west and east edges and on M5 at the north and south edges. Place each copy so that its pins fall on the top's M4 and M5 tracks, and check this again for a mirrored copy.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - west
     - M4
     - 292
     - ``cmd_*``, ``event_*``
   * - north
     - M5
     - 195
     - ``north_*``
   * - east
     - M4
     - 196
     - ``rsp0_*``, ``rsp1_*``
   * - south
     - M5
     - 57
     - clocks, resets, ``ring_*``, ``scan_*``, ``test_mode``

The pin counts are those of the pin table. Keep the top's standard cells 2 um away from the outline, the halo that the block keeps around its own macros, so that every pin can be reached from outside.

Power
-----

The supply pins are the block's M9 straps, as listed in the pin table: 19 for VDD and 19 for VSS, each 1.6 um wide and 187.4 um long, ending 1.07 um inside the outline. The straps of each rail are 20 um apart, with VSS at x = 5.08 um and VDD at x = 9.08 um from the block's origin for the first pair. Inside, the block has rails on M1 and M2, straps on M5 and M6, and a mesh of M8 and M9 over the whole outline.

Your grid must land on these straps. Because the block uses M9 itself and the abstract blocks it, the top's M9 straps must lie exactly over the block's, at the same pitch and offset, or the top must bring its supply from its pads or bumps onto the straps directly.

The specification's IR limit is 3% of 0.7 V (21 mV) on each rail, and it is shared between the block and the top. The block's release run at commit 042905b found 2.36% (16.5 mV) on VDD and 1.60% (11.2 mV) on VSS inside the block at TT on the workload, 119.4 mW in all, with the worst point at the counter register file ``u_counter.ctr_rf[0]`` near the south-west corner. That leaves 0.64% (4.5 mV) on VDD for the top's grid up to the straps. The figure rests on the SRAMs' fixed powers (55 mW for the 18 macros), not on a model, so it is an estimate.

Clocks
------

The ports below are placed as in the pin table, and the periods and uncertainties are those of the top constraints.

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - uncertainty (setup, hold)
     - mode
   * - ``core_clk``
     - south, x = 192.1 um
     - 1,176
     - 35, 10
     - func
   * - ``ring_clk``
     - south, x = 92.7 um
     - 10,000
     - 35, 10
     - func
   * - ``scan_clk``
     - south, x = 180.5 um
     - 10,000
     - 35, 10
     - shift

``core_clk`` and ``ring_clk`` are asynchronous. Paths between them are bounded to one ``core_clk`` period (1,176 ps) without clock latency, and have no hold check. The top constraints carry this relation.

The Liberty views include each clock's insertion delay in their arcs. When you balance the top's clock tree to the block, use the arrivals below, from the block's clock report (``make clock-report``) on the routed layout with its parasitics. Each arrival is midway between the early and the late one, so the derates do not move it. The port budgets count from the mean arrival at the port registers. The report covers SS and FF.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - every register, earliest, mean and latest
     - port registers, mean
     - port registers, spread about the mean
   * - ``core_clk``
     - SS
     - 257.6, 278.8, 296.8
     - 278.4
     - -13.3, +12.0
   * - ``core_clk``
     - FF
     - 166.1, 181.1, 198.6
     - 180.9
     - -10.4, +9.6
   * - ``ring_clk``
     - SS
     - 122.5, 124.1, 125.3
     - 124.2
     - -1.0, +1.1
   * - ``ring_clk``
     - FF
     - 77.6, 80.2, 82.5
     - 80.6
     - -1.2, +1.9

With the block's 5% derates the range is wider. The flat timing of the view check (``build/handoff/check/flat.{ss,tt,ff}.latency.rpt``) gives these rising edges at the register clock pins, from a clock port driven by a BUFx4_ASAP7_75t_L. Early is the arrival used for hold, late the one used for setup.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest register, early
     - latest register, late
   * - ``core_clk``
     - SS
     - 237.5
     - 320.1
   * - ``core_clk``
     - TT
     - 183.2
     - 250.0
   * - ``core_clk``
     - FF
     - 153.7
     - 214.0
   * - ``ring_clk``
     - SS
     - 110.2
     - 135.7
   * - ``ring_clk``
     - TT
     - 85.9
     - 104.9
   * - ``ring_clk``
     - FF
     - 71.7
     - 88.7

Port timing
-----------

The port budgets are the outside's share of each path. They count from the mean clock arrival at the block's port registers, so the block's insertion delay is not charged to them. When you time a copy by its Liberty view, the insertion delay is already in the arcs, and the top constraints apply as they are at the block's clock pin. When you build the top's own logic around a copy, add the arrival from `Clocks`_ at the corner you time.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (min, max)
     - output delay (min, max)
   * - ``cmd_*``, ``event_*`` (west)
     - ``core_clk``
     - 0, 530
     - 0, 530
   * - ``north_*`` (north)
     - ``core_clk``
     - 0, 640
     - 0, 640
   * - ``rsp0_*``, ``rsp1_*`` (east)
     - ``core_clk``
     - 0, 590
     - 0, 590
   * - ``ring_in_*``, ``ring_out_*`` (south)
     - ``ring_clk``
     - 0, 4,000
     - 0, 4,000

The block's constraints drive every input from a BUFx4_ASAP7_75t_L and load every output with 5 fF. Give the block's inputs the same drive or a stronger one, and keep the load on each output at 5 fF or less.

The Liberty views carry no derate. The flat timing of the block applies 5% early and late derates to cells and wires, and 10% to the SRAMs. Apply the same to the block's instance in the top, or keep the difference as margin. On the port paths of the check below, none of which passes through an SRAM, the derates cost 15 to 47 ps of slack at SS.

Each output has an early and a late clock-to-output arc in the view, over the clock's slew and the output load. You can therefore judge hold at a receiver of the block's outputs with the view. On the outputs of the check below it agrees with the flat timing within 0.42 ps.

The views also give each clock a minimum period, taken from the block's own paths without derates. For ``core_clk`` it is 1,081.4 ps at SS, 791.7 ps at TT and 685.2 ps at FF, and for ``ring_clk`` 996.2 ps at SS, in the views of the block's release run at commit 042905b. These are estimates, as the paths include the SRAMs. They leave more room than the block has. With its derates the block's worst setup slack is 31.4 ps against the 1,176 ps period (final summary of the same layout, worst of SS and FF), so judge the block's internal timing by its own sign-off, not by this period.

View check
----------

``make handoff-view-check`` times a wrapper that holds one copy by its Liberty view against flat timing of the routed netlist with its parasitics, at each corner, on a setup and a hold path from one input and one output of every edge. The flat timing is taken without derates, as the view has none. Each input gets the delay whose arrival at the port equals the flat one, with the driving cell's delay counted once, and each output the delay whose required time equals the flat one, so both runs see the block's port budgets. The bound is 5 ps on every path, half the flow's hold margin of 10 ps, so that a view inside the bound cannot hide a hold miss that the margin was kept for.

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - check
     - flat slack at SS
     - view minus flat, SS
     - TT
     - FF
   * - ``cmd_valid``
     - west
     - setup, hold
     - 222.6, 144.6
     - 0.0, 0.0
     - 0.0, 0.0
     - 0.0, 0.0
   * - ``cmd_ready``
     - west
     - setup, hold
     - 172.3, 197.5
     - -0.7, -0.4
     - -0.3, -0.1
     - -0.1, 0.0
   * - ``rsp0_ready``
     - east
     - setup, hold
     - 107.3, 95.7
     - 0.0, -0.1
     - 0.6, 0.0
     - 0.0, 0.0
   * - ``rsp0_valid``
     - east
     - setup, hold
     - 198.0, 126.0
     - -0.5, 0.0
     - -0.3, -0.1
     - -0.3, 0.0
   * - ``north_fill_valid``
     - north
     - setup, hold
     - 135.0, 134.3
     - -0.1, -0.1
     - -0.1, -0.1
     - 0.0, 0.0
   * - ``north_req_valid``
     - north
     - setup, hold
     - 149.1, 206.6
     - -0.1, -0.4
     - -0.1, -0.5
     - -0.1, -0.2
   * - ``ring_in_valid``
     - south
     - setup, hold
     - 5,342.1, 73.9
     - 0.0, 0.1
     - 0.1, 0.0
     - 0.1, 0.0
   * - ``ring_out_valid``
     - south
     - setup, hold
     - 5,820.9, 116.9
     - -0.3, 0.0
     - -0.1, 0.1
     - -0.1, 0.0

Differences are in ps, positive where the view is more optimistic.

The views pass at all three corners. On the block's layout of the release run at commit 042905b the largest difference is 0.65 ps at SS (the setup path to ``cmd_ready``), 0.63 ps at TT and 0.32 ps at FF, and on the ECO and opcode 11 layouts 0.65, 0.67 and 0.32 ps.

The check fails, as it must, when the FF timing is compared with the SS view, with differences of up to 319 ps.

Reset
-----

Each clock domain has its own active-low reset, asynchronous to every clock. The block samples each reset pin through a two-flop synchronizer, so a domain enters and leaves reset two or three of its clock edges after its pin changes. While both pins are low (a power-on reset), the core's valid and ready outputs are low at once, before any clock edge, as the interface's reset rules say.

.. list-table::
   :header-rows: 1

   * - pin
     - domain
     - rule
   * - ``core_rst_n``
     - ``core_clk``
     - hold low for at least four ``core_clk`` edges, with the clock running
   * - ``ring_rst_n``
     - ``ring_clk``
     - hold low for at least four ``ring_clk`` edges, with the clock running

At power-up, hold both resets low together, with both clocks running. A core reset that overlaps a ring reset can count as a power-on reset, by the rule in the interface's section "Resets", and the host must then have no reads outstanding on the north port. After ``core_rst_n`` rises, the core clears its tag and counter memories in 256 edges, and ``cmd_ready``, ``event_ready`` and ``north_fill_ready`` stay low until it is done. The reset pins are timed like the crossings: bounded to 1,176 ps from the pin to the synchronizer, without clock latency and without a hold check. The top constraints carry the same bound.

Test
----

Scan is full, in 16 chains from ``scan_in[i]`` to ``scan_out[i]`` at the south edge, shifted on ``scan_clk`` with ``test_mode`` and ``scan_en`` at 1. In functional mode you must tie ``test_mode`` and ``scan_en`` to 0 and may hold ``scan_clk`` low. The shift-mode constraints are ``sdc/lynden_tae.shift.sdc``. The chain lengths below are those of the flow's scan chain report.

.. list-table::
   :header-rows: 1

   * - chains
     - scan flops a chain
     - lockup latches
   * - 0 to 6, 8 to 14
     - 1,702
     - chains 5, 6 and 7, one each, where the chain passes from the ``ring_clk`` tree to the ``core_clk`` tree
   * - 7, 15
     - 1,703
     -

Some chains invert, since the scan flop has only an inverted output. Compare shifted data against a pattern that has passed through the chain once. Two copies can share ``scan_clk``, ``scan_en`` and ``test_mode``, and each needs its own 16 chain ports or a top-level stitch of one copy's outputs into the other's inputs.

ECO database
------------

The ECO database, ``lynden_tae-eco``, adds the saturating signed fetch-add (opcode 10). It is the signed-off layout with 306 cells added, 28 removed and 66 moved to their SLVT view in place, as the patched Lynden-TAE specification describes in its section "ECO plan" (``make eco-source`` writes the patched documents to ``build/eco/source/doc/``). Its outline, pins, macros, power grid and clock tree are those of the signed-off layout, and no unchanged cell has moved. Its views are built in the same way by ``make eco-handoff``, and everything in this guide holds for them with these differences:

- The pin table and the top constraints built from it are equal to the committed ones, so the top needs no change.
- The core clock's insertion delay at the registers and the port registers' spread are unchanged (251.7 to 290.1 ps at SS, port registers within -18.0 and +14.1 ps of their mean arrival), by ``make eco-checks`` on the ECO layout.
- The view check passes within 1.57 ps at SS, 1.33 ps at TT and 1.43 ps at FF.
- Commands with opcode 10 execute as described in the Lynden-TAE interface after the ECO's patch, instead of being answered with status 1.

These figures come from the ECO's build in a fresh clone at commit 20c761c and from ``make signoff-eco`` at commit e4e5833 (runs, record "Release 1.0"). The ECO level's whole sign-off run passed with the release bars.

Opcode 11 database
------------------

The third database, ``lynden_tae-eco2``, adds compare-and-swap-if-not-equal (opcode 11) and reads 0x7AE0_0101 from the ID register. It is the ECO database with 19 spare gates and one spare tie cell wired into the logic and 53 nets routed again, and no cell added, removed, resized or moved, as the Lynden-TAE specification describes in its section "Opcode 11 in the metal layers". Only the metal and via layers M1 to M7 and V1 to V6 differ from the ECO database's GDS (``make eco2-mask-list``). Its views are built by ``make eco2-handoff``, into ``build/eco2/handoff/``, and everything said of the ECO database holds for them with these differences:

- The pin table and the top constraints built from it are equal to the committed ones, so the top needs no change.
- The core clock's insertion delay at the registers is 251.7 to 290.1 ps at SS, and the port registers lie within -18.0 and +14.1 ps of their mean arrival, by ``make eco2-checks``, as on the ECO database.
- The view check passes within 0.54 ps at SS, 0.49 ps at TT and 2.98 ps at FF.
- Commands with opcode 11 execute as described in the Lynden-TAE interface after the second change's patch (``make eco2-source`` writes it to ``build/eco2/source/doc/``), instead of being answered with status 1.

Software tells the parts apart by the ID register. These figures come from the build at commit 64165c8 in this repository's build folder.

Estimates
---------

The SRAM macros have typical views only, which the block's constraints derate by 10% at every corner. Every figure that includes an SRAM arc is therefore an estimate: any Liberty arc through a macro, the minimum period of the views, the block's setup and hold slack, the power and the IR drop. The port paths of the view check and the clock arrivals at the registers pass through no SRAM.

Rebuilding the views
--------------------

The views are built from the routed layout of a flow folder, by default ``build/flow``. Give another folder with ``HANDOFF_SOURCE`` and the output folder with ``HANDOFF_DIR``. ``make eco-handoff`` does this for the ECO database, into ``build/eco/handoff/``. The sessions run on 4 threads, one at a time.

.. list-table::
   :header-rows: 1

   * - target
     - builds
     - time
   * - ``make handoff``
     - every view above, its constraint checks and the committed files into ``build/handoff/committed/``
     - 2.5 minutes
   * - ``make handoff-committed``
     - the pin table and the top constraints
     - 30 seconds for the functional constraints' session, and a second for the pin table alone
   * - ``make handoff-compare``
     - compares ``constraints/handoff/`` with a fresh build and fails on any difference
     - as above
   * - ``make handoff-sdc-check``
     - refuses a ``source``, a variable or a procedure of the sign-off SDC library in the resolved constraints, and reads each back on the netlist in a session of its own
     - 15 seconds after the views
   * - ``make handoff-view-check``
     - the view check at SS, TT and FF
     - 25 seconds after the views

After a new layout, run ``make handoff-committed``, copy the two files from ``build/handoff/committed/`` to ``constraints/handoff/``, and commit them. Never edit them by hand.
