Release 1.2
===========

Release 1.2 makes opcode 11 compare-and-swap-if-not-equal and has the ID register read 0x7AE0_0101, as a third level, ``lynden_tae-eco2``, made on the ECO level's routed layout with the spare cells of release 1.1 alone (specification, section "Opcode 11 in the metal layers"). The base and ECO levels, their RTL and layouts do not change.

Deriving the patch
------------------

The ECO's synthesis and the resynthesized twice-patched RTL differ at 139 registers: both lanes' ``new_value``, eight flags and status bits of the ingress and the ring's ``read_value[0]``. The first comparison listed only 136 of them, because the script that reads the checker's report took its partial diagnosis in place of the verdict's full list; it now reads the verdict's list (``tools/changed_registers.py``).

In the lanes the equality of old word and compare value is not one net. It is reduced in two halves that meet the opcode at the first gate, and the result select is reached through a few control nets. A bit-parallel simulation of each lane's ``new_value`` cone on the ECO netlist, over random and near-equal words for all 16 opcodes, showed that giving opcode 11 the control values of opcode 9 with the compare's outcome reversed, on four pins in lane A and five in lane B, gives the new function on all 64 bits; no per-bit select is needed. The ingress needed only one pin tied low, and the ring one AO22. ``make eco2-net-proofs`` proves the 21 reused nets equal to their RTL signals with Yosys's SAT prover, and its self-test sees each proof fail against the complement.

Go figures
----------

``make setup-compare`` on the ECO layout, against ``signoff run signoff/lynden_tae_eco.toml --only slack`` of the same layout (built at commit 6152d01's sources in this session):

.. code-block:: text

    class                           ends    mean   worst   near near p50 near p99 near worst
    data                           28683  -10.33    4.95   2568   -11.45     2.32       3.47
    macro input                     1600  -13.84    7.02    222   -15.12     1.06       2.58
    port                             322  -33.72    4.83     29   -34.13   -20.29     -20.29
    compare: near ends (sign-off slack under 150 ps) ... the flow reads setup -11.45 ps better than
    sign-off at the median, 2.32 ps at the 99th percentile and 3.47 ps at most

The flow reads setup at most 7.0 ps better than sign-off at any end. Every predicted slack on the patch is above that, so the change went ahead in the metal layers.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - first mapping
     - take-operand pin driven by an AO22 after the inverter of ``~take``; lane B's by an XOR2 into an AO22
     - routed clean; lane A's take-operand pin +22.0 ps and lane B's +34.7 ps in the flow (143.8 and 186.2 ps on the ECO layout), the AO22 78.7 ps with the inverter now driving 15 um
   * - NAND2 on ``~take``
     - lane A takes ``NAND2(~take, NAND2(is11, ne))``, lane B ``AO22(~take, NAND2(is11, ne), low, low)``
     - +42.5 ps and +49.2 ps; taken
   * - routing as the ECO does
     - wires of the changed nets removed, incremental global and detailed route
     - 0 violations, but two neighbouring nets (``_005148_``, ``_032907_``) jogged to make way; dont_touch on them changed nothing
   * - held nets
     - every other signal net marked special while the router runs
     - 0 violations, no other net moved; taken

Results
-------

The layout stage wired 20 spare gates and one tie cell, moved 13 load pins and tied one pin, and routed 50 nets again. The router's own count of violations on the changed nets was 5 after its first pass and 0 at its end, and the check of the whole layout afterwards found none. No cell was added, removed, resized or moved.

.. list-table::
   :header-rows: 1

   * - group
     - spares used
   * - response
     - 3 NOR2, 3 NAND2, 1 INV, 1 XOR2, 1 AO22 (clusters 04, 05, 07)
   * - spread
     - 2 NOR2, 1 NAND2, 1 INV, 1 XOR2, 2 AO22 (clusters 03, 22, 26)
   * - lane_a
     - 1 NOR2, 2 NAND2, 1 AO22 (clusters 10, 16, 22)
   * - scoreboard
     - 1 tie (cluster 10), for the ingress pin

The lanes' result selects stand at the east end of the lane region, beside the response unit, while the ``lane_a`` and ``lane_b`` groups stand at the centroids of the lane registers 33 and 65 um away. The next base should place its lane groups at the ALU's result select, not at the register centroid: here the ``lane_b`` group held nothing within reach.

Patch points, setup at SS in the flow, functional mode:

.. list-table::
   :header-rows: 1

   * - pin
     - ECO layout
     - first trial
     - change
   * - lane A take operand ``_154879_/B``
     - 143.8 ps
     - 22.0 ps
     - 42.5 ps
   * - lane A keep old ``_154874_/C2``
     - 189.8 ps
     - 98.6 ps
     - 114.0 ps
   * - lane B not take operand ``_165818_/C1``
     - 186.2 ps
     - 34.7 ps
     - 49.2 ps
   * - lane B keep old ``_165053_/C2``
     - 178.3 ps
     - 89.0 ps
     - 85.8 ps
   * - ingress ``eco_2/Y``
     - 23.8 ps
     - 23.8 ps
     - 23.8 ps
   * - every other patch pin
     - over 534 ps
     - over 325 ps
     - over 263 ps

Hold at FF through every patch pin is 124.6 ps or more in the functional mode and the ring's 67.1 ps; the shift mode leaves the ring untimed and meets the margins at the rest. The lanes' worst paths into ``new_value``, the adders, read +25.1 ps (lane A) and +12.8 ps (lane B) in the flow, against +26.2 and +13.8 ps on the ECO layout, through the added load and coupling.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO level
     - opcode 11 level
   * - setup at SS, functional, flow / sign-off
     - +11.7 ps / +22.1 ps (release run)
     - +11.7 ps / +26.4 ps (record run)
   * - hold at FF, functional, flow / sign-off
     - +9.2 ps / +9.1 ps
     - +9.2 ps / +9.1 ps
   * - setup at SS, shift, flow
     - +1,126.3 ps
     - +1,126.3 ps
   * - hold at FF, shift, flow / sign-off
     - +9.2 ps / +9.1 ps
     - +9.2 ps / +9.1 ps
   * - cell area
     - 19,973 um2
     - 19,973 um2
   * - nets routed again
     - 716 (frozen check)
     - 50 (frozen check; bounds 47 to 61)

The mask list (``make eco2-mask-list``) against the ECO level's GDS shows M1 to M7 and V1 to V6 only: ``19 20 21 25 30 35 40 45 50 55 60 65 70``, with no base layer, and its self-test shows the base layers of one moved cell. ``make eco2-spare-census`` passed: 21 spares used as planned, each reaching only the registers that the change alters, and every free spare as it stood. The routed netlist was proved EQUIVALENT to the resynthesized twice-patched RTL (``make eco2-equivalence``, 78 s), and every own check of the other levels passed on it (scan shift through 16 chains, reset simulation, clock report, utilization 52.9%, SLVT 7.3%).

The record run
--------------

``signoff run signoff/lynden_tae_eco2.toml --record`` on the layout of commit 903a7c8's sources wrote the level's row of ``runs/signoff.csv`` (committed alone at 2982417) and gave ``SIGNOFF FAIL lynden_tae-eco2: 29 passed; failed: sdc``. Every other check passed, frozen and the goals among them, with setup +26.4 ps at SS, hold +9.1 ps at FF, power 119.9 mW and DRC clean in the 145 windows drawn.

A partial run of the frozen check and the goals on the same layout (``--only frozen,goals -v``) printed the change's figures: ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=50``. Its goals item failed only because a partial run measures none of the record's other figures.

The sdc check failed in shift mode:

.. code-block:: text

    fail input_delay/shift: scan_in[0], scan_in[10], scan_in[11] and 13 more: the clock does not
    reach the -reference_pin, so the port is not timed (is case analysis set after at_mean_arrival?)

The shift constraints held the functional inputs at 0 after taking the mean clock arrival, so the reference register, ``u_trigger.next_pointer[236].pointer[1]``, sat behind a clock gate that the held inputs close. The base and ECO levels had drawn a reference that the clock reaches. The case analysis now comes before the mean arrival. A partial run of the new level with the reordered file (``--only sdc``, the same commands as the committed file without its comments) drew ``u_response.rsp0_old_value[9]``, an ungated register, and passed: ``PASS sdc 22 of 22 items passed``. The shift constraints are an input of every level's shift-mode stages, which all ran again with the reordered file (``10_shift_hold``, ``11_shift_eco``, ``eco_shift``, ``eco2_shift``). Each gave the same database as before, so no later stage ran again, the three layouts are those of the record run (the new level's DEF is byte for byte the one that the record run's frozen check read), and the record row stands.

DRC windows
-----------

The record run's draw read 145 of 722 windows. ``flow/drc_windows.py`` places each drawn window by its V1 shapes and compares the changed nets' routed boxes with them: of the 49 changed nets with wires, 12 lie wholly in a drawn window, 35 partly and 2 in none (the low nets of ``spare_response_04`` and ``spare_spread_26``); ``_066620_`` has no wire left, its loads having all moved. The release runs draw again, and their windows are to be compared in the same way.

CI time
-------

``.ci/run`` in a clean clone of commit 9bb250f with an empty ``HOME`` passed in 15 minutes 15 seconds, while the layouts were built again beside it. The function branch took 621 s for the bench, coverage and mutants; the layout branch 158 s to place, then beside each other the block's early checks (668 s) and the rest: the floorplan check 8 s, the spare census and self-tests 4 s, the equivalence proof 316 s, the chain trace 12 s, the ECO's design and bench checks 84 s, its model 1 s, and the two levels' synthesis and early checks 325 s.

Not run or not done
-------------------

- The release runs of the three levels at one commit were not made in this session: the record run of the new level took over two hours, and the three release runs take about four.
- The sign-off slack at each patch point is not broken out: sign-off reports endpoints, and the patch pins' worst paths end at ``new_value`` registers whose worst path is the adder's.
- The first mapping and the neighbour-moving route were trials of the stage, run before the specification's tables were written; the specification's predicted column is the flow's figure on the taken trial.
