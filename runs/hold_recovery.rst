Release 1.1
===========

Release 1.0's routed netlist held 17,916 hold buffers, 13.6% of its 131,694 cells and 1,436 um2 (6.9% of the cell area). ``make hold-report`` on that layout classes them by what they finally drive: 14,335 reach a scan input, 10,626 of them driving one directly, and 3,720 a data input; 5,253 drive another hold buffer. Two causes were found. The chains were stitched after global placement by position alone, so neighbours on a chain hung on different clock leaves, and a capture leaf clocked later than the launch leaf needed hold delay at FF. And every repair stage padded hold to 10 ps above the 10 ps uncertainty on whatever wire model it had, with BUFx2 and BUFx4 cells, since the kit's hold cells were on the dont-use list.

Release 1.1 rebuilds the base layout of the frozen RTL with the chains reordered on the clock tree (stage ``10_scan_order``), stage margins measured against sign-off, the kit's hold cells freed for hold repair alone, and 880 spare gates (specification, sections "Scan chain order", "Hold margins", "Spare cells" and "Utilization after release 1.0"). The RTL, outline, pins, pin order and macro placement did not change. The ECO level is the late change of release 1.0, made again by the ECO scripts on the new base.

Measuring the margins
---------------------

A partial sign-off run of release 1.0's layout (``signoff run signoff/lynden_tae.toml --only slack``, on the layout that ``make gds`` built at commit ee2e892, 28 minutes) wrote every endpoint's hold slack in each mode at FF. ``make hold-compare`` then timed the same routed database on the three wire models of the repair stages and compared endpoint by endpoint. Over the 57,796 functional-mode endpoints whose sign-off slack is under 30 ps:

.. code-block:: text

    class                  ends    near  near p50  near p99  near worst   (estimated wires, after the tree)
    data                  28675    2448      0.64     24.14       38.02
    macro input            1600     487      7.79     30.74       33.19
    scan hop 0 to 5 um    25760   22675      0.07      5.22       15.56
    compare: margin for a repair on these wires before routing 8 ps (the worst class's median), as the last repair 39 ps
    data                  28675    2448      1.20      5.58        6.93   (extracted, routed)
    macro input            1600     487      2.14      4.98        6.75
    compare: margin for a repair on these wires before routing 2 ps (the worst class's median), as the last repair 7 ps

The shift mode gave the same worst classes and, on routed wires, the same largest difference (6.93 ps). The margins became 8 ps after the tree, 6 ps on global routes and 7 ps on routed wires, the ECO's repairs included. A trial with 26 ps after the tree, near the worst class's 99th percentile, inserted 17,683 hold buffers in that stage alone, so the 99th percentile sets no margin before routing.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - first order, margins 10 ps (no spares)
     - reorder by leaf, hold cells freed
     - tree stage found 1,672 failing ends (release 1.0: 8,749) and inserted 2,268 buffers (11,037); routed 6,006 hold buffers, 372 um2
   * - margins 8, 6 and 7 ps, spares
     - measured margins
     - routed 5,971 hold buffers, 371 um2; setup at the flow's final timing +9.8 ps
   * - ECO on that base
     - the ECO scripts unchanged
     - the netlist edit found no net for lane B's carry into bit 17 and stopped; its simulation check then showed that lane B's ``new_value`` bits 16 to 21 differed from the synthesized netlist in the base itself
   * - reorder fixed
     - the reorder moved the first cell in front of the old last flop, an inverter pair that also fed that flop's functional loads, onto the new last flop; now only the port buffer's input moves
     - every register's next state equals the synthesized netlist's over 256 random patterns; flow setup -10.6 ps through an HB1xp67 on the counter register file's write data, with 48 ps of hold to spare
   * - setup recovery at hold cells
     - final stage swaps such a hold cell to a faster threshold voltage in place
     - flow setup +13.2 ps; the own clock report failed: insertion delay 312.3 ps at SS against the plan's 300 ps
   * - lane groups spread 10 x 4.32 um
     - spare grid of the lane groups
     - insertion delay 315.5 ps, no better
   * - tree skew bound 30 ps
     - ``clock_max_skew`` 40 to 30
     - insertion 251.4 to 297.5 ps at SS, skew 46.1 ps; taken
   * - ECO on the final base
     - new cells placed at the mean of their input drivers, output loads and ports; late paths through new cells to SLVT in place
     - the ingress decode's path from ``cmd_valid`` went from -30.4 ps (placed by every pin of its wide nets) to +11.7 ps at the flow's final timing

Before and after
----------------

The before column is release 1.0's layout, the after column release 1.1's, both built by ``make gds`` from committed sources. The hold buffers come from ``make hold-report``, the flow figures from the final stage's summary, and the sign-off figures from the runs named under the table. Slack and power rest on the typical-only macro views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - hold buffers, all
     - 17,916 (13.6% of the cells), 1,436 um2
     - 6,694 (5.5%), 425 um2
   * - hold buffers reaching a scan input (driving one directly)
     - 14,335 (10,626)
     - 2,484 (1,723)
   * - hold buffers reaching a data input (driving one directly)
     - 3,720 (2,159)
     - 4,217 (2,592)
   * - hold buffers driving another hold buffer
     - 5,253
     - 2,396
   * - hold cells (HB1xp67 to HB4xp67) among them
     - 0
     - 6,169
   * - hold buffers inserted, by stage
     - 11,037 after the tree, 4,639 by the routed repair, 1,621 by the routed shift stage (the other stages not counted)
     - 181 by the tree stage's setup repair, 2,155 after the chain order, 118 in shift mode, 3,800 on global routes, none by the routed repair, 472 by the routed shift stage
   * - spare cells
     - none
     - 880 gates and 110 tie cells, 104 um2
   * - cells after layout, fill aside
     - 131,694
     - 121,603
   * - cell area (sign-off placement)
     - 20,810 um2
     - 19,936 um2
   * - utilization against the 54% basis (own check)
     - 54.1%
     - 52.9% (predicted 52.5%, bounds 51.6% to 55%)
   * - scan hop length, all chains
     - 55.8 mm
     - 90.8 mm
   * - wire length, signal nets (sign-off routing)
     - 1,205,060 um
     - 1,252,331 um
   * - power on the workload at TT (sign-off power)
     - 119.6 mW, 103.1 mW of it in the macros
     - 119.9 mW, 103.1 mW of it in the macros
   * - setup slack, functional, SS / TT / FF
     - +35.8 / +198.8 / +266.1 ps
     - +26.5 / +183.9 / +251.3 ps
   * - setup slack, shift, SS / TT / FF
     - +1,133.2 / +1,146.8 / +1,153.7 ps
     - +1,126.2 / +1,142.2 / +1,149.3 ps
   * - hold slack, functional, FF / TT / SS
     - +8.9 / +18.2 / +29.9 ps
     - +9.1 / +14.5 / +26.3 ps
   * - hold slack, shift, FF / TT / SS
     - +9.3 / +18.9 / +29.9 ps
     - +9.1 / +14.5 / +26.3 ps
   * - core_clk insertion delay at SS, registers (own clock report)
     - 257.6 to 296.8 ps, skew 39.2 ps
     - 251.4 to 297.5 ps, skew 46.1 ps

The release 1.0 sign-off figures are those of its release run, and its slacks at TT and at the other corner come from the slack run above (``--only slack`` on the same layout rebuilt at commit ee2e892). The release 1.1 sign-off figures come from its record run (``signoff run signoff/lynden_tae.toml --only placement,routing,power,slack,structure --record -j 4`` at commit 3db5140, 46 minutes), which passed all five checks it ran, structure with the spare cells in it, and wrote ``runs/signoff.csv``. The hold buffers inserted at each stage of release 1.0 are those that the release plan's review counted on a fresh build of it; those of release 1.1 are the repair's own counts in the stage logs.

The hold-buffer area fell by 70% and the count by 63%. The buffers on scan inputs fell by 83%: the chains now change leaf 3,579 times instead of 21,319, at the cost of 35 mm more scan wire, which is most of the 47 mm of signal wire added. The buffers that reach data inputs did not fall; most of them go in at the global-route stage, whose 6 ps margin pads every end between 0 and 6 ps there (3,032 buffers in one call), and they stay the largest share. Power did not fall: the hold cells were a small part of the 16.5 mW of logic power, and the longer scan wire loads the flops' outputs, which switch in the functional workload too. Setup at SS lost 9.3 ps, within the record's bound of 2% of the period; the worst path is still the one from ``u_counter.append_head[47]`` to the counter register file's write data.

The ECO level, release 1.0's ECO database against the change made again on the new base (release 1.0 from its release run; release 1.1 from its record run, ``signoff run signoff/lynden_tae_eco.toml --only placement,routing,power,slack,frozen,goals --record -j 4`` at commit 3db5140, and ``make eco-checks``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - hold buffers
     - 17,916 and those of the change
     - 6,694; the change added none
   * - cells added / removed / resized / unchanged cells moved (frozen check)
     - 306 / 28 / 66 / 0
     - 310 / 29 / 85 / 0
   * - nets rerouted (frozen check; goal 540 to 800)
     - 718
     - 716
   * - cell area, wire length
     - 20,846 um2, 1,208,423 um
     - 19,973 um2, 1,255,949 um
   * - power on the workload at TT
     - 119.6 mW
     - 119.9 mW
   * - setup slack at SS, functional / shift
     - +33.3 / +1,133.2 ps
     - +22.1 / +1,126.3 ps
   * - hold slack at FF, functional / shift
     - +9.0 / +9.3 ps
     - +9.1 / +9.1 ps
   * - lanes' loop at SS, flow's timing, lane A / lane B
     - +15.7 / +34.0 ps
     - +26.2 / +13.8 ps

The record run's frozen, placement, slack, routing and power checks passed. Its goals check passed the ECO's own goals and failed on the three bench figures of the locked goals, which a run without the bench does not measure.

``make hold-compare`` on the new layout against its record run finds the routed differences smaller for the macro inputs and the scan hops, and one data pin 7.6 ps better in the flow than at sign-off, 0.6 ps over the routed margin. Sign-off hold is +9.1 ps there too, since that end had slack to spare; the next rebuild should take the routed margin to 8 ps.

Release run of the block
------------------------

``make signoff-block`` ran in a fresh clone with an empty ``build/`` at commit 7a92af2, which holds the block's renewed record and changes no layout input after the record run's commit. It took 8,564 s (2 h 22 min 44 s): the layout to GDS 8 minutes, the hand-off views with their read-back, view check and compare and the own checks 6 minutes, the sign-off run 2 h 8 min 25 s. The clone's final DEF and netlist are byte for byte those of the build that the record runs, the ECO and ``make hold-compare`` used.

.. code-block:: text

    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 7344 s
            note: not a full proof: 5 of 83964 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 7586 s
            note: the deck ran on 145 of the die's 722 windows; --seed draws others
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS lynden_tae: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check was not applicable because no locked copy of the limits lay beside the clone to compare with; in release 1.0's runs it passed, and ``signoff lock`` on the working copy passes. Its other figures: IR drop 2.36% on VDD and 1.60% on VSS, coverage 99.9% of lines and 99.6% of branches, mutants 27 of 30 and 19 of 20, gatesim 24 of 24, the hand-off pin table and top constraints equal to the committed ones.

Release runs of both levels
---------------------------

Both levels were run again at commit 0fe6b3a in a fresh clone with an empty ``build/``, ``make signoff-eco`` first and ``make signoff-block`` after it, so that one sign-off run ran at a time. This time a locked copy of the limits lay beside the clone, and the lock check compared with it. The two commands took 9,911 s (2 h 45 min 11 s) together on the 15-core machine: the layout to GDS 4 minutes, the ECO with its proof, hand-off views and own checks 7 minutes, the ECO level's sign-off run 4,473 s, the block's hand-off views, compare and own checks 4 minutes, and the block's sign-off run 4,523 s. The slowest checks were mutants (4,474 s), drc (4,290 s on the block, 4,350 s on the ECO) and rtl (3,893 s and 2,315 s).

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 411 s
            note: placement: frozen.except allows 29 changes
    PASS  rtl          7 of 7 items passed, 2315 s
            note: not a full proof: 5 of 83964 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 4350 s
            note: the deck ran on 145 of the die's 722 windows; --seed draws others
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS lynden_tae-eco: 31 passed; not applicable: antenna, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 3893 s
            note: not a full proof: 5 of 83964 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 4290 s
            note: the deck ran on 145 of the die's 722 windows; --seed draws others
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS lynden_tae: 30 passed; not applicable: frozen, antenna, levels, faults

The clone's figures are those of the record runs: the ECO's 310 cells added, 29 removed, 85 resized, 0 moved and 716 nets rerouted, its cell area 19,973 um2 and wire length 1,255,949 um, and the block's cell area 19,936 um2. Setup at SS is +22.1 ps on the ECO and +26.5 ps on the block, hold at FF +9.1 ps on both, in both modes. IR drop is 2.36% on VDD and 1.60% on VSS at both levels, an estimate. The ECO level's coverage is 99.9% of lines and 99.6% of branches, its mutants 27 of 30 and 20 of 20, and gatesim 24 of 24 on both. ``make eco-checks`` and ``make checks`` passed in the same runs, the ECO netlist was proved EQUIVALENT to the patched RTL, and the rebuilt pin table and top constraints were equal to the committed ones.

CI time
-------

``make ci`` gained the spare census and two self-tests, and its layout lane now runs the clock tree and the chain order, traces the reordered chains and proves the reordered netlist instead of the placed one. Each run was timed in a clean clone with an empty ``HOME`` on the 15-core machine. The run at commit 3db5140 shared the machine with two partial sign-off runs and the ECO's own checks, and proved the placed netlist; the run at commit 51adbe5 shared it with the block's release run.

.. list-table::
   :header-rows: 1

   * - step
     - release 1.0.1, commit a2b5c79 (s)
     - commit 3db5140 (s)
     - commit 51adbe5 (s)
   * - ``bench``: lock, design, bench, coverage, mutants (6 jobs)
     - 533
     - 610
     - 517
   * - ``model-selftest``
     - 1
     - 0
     - 1
   * - ``place``: synthesis to legal placement, spare cells included
     - 124
     - 196
     - 120
   * - ``early``
     - 656
     - 649
     - 528
   * - ``check-floorplan``
     - 12
     - 13
     - 10
   * - ``spare-census`` on the placed design, and the census and hold-report self-tests
     - not run
     - 6
     - 3
   * - ``equivalence``
     - 117 (placed netlist)
     - 183 (placed netlist)
     - 254 (clock tree, chain order and proof of its netlist)
   * - ``check-scan-order``
     - not run
     - 168 (clock tree and chain order, then the trace)
     - 15 (the trace)
   * - ``eco-bench-quick`` (4 jobs)
     - 79
     - 61
     - 59
   * - whole ``.ci/run``
     - 785 (13 min 5 s)
     - 850 (14 min 10 s)
     - 651 (10 min 51 s)

The critical path is still the layout lane's placement and early checks; the new steps run beside the early checks.

What was not run or not met
---------------------------

- The data-input hold buffers did not fall, and the global-route stage adds most of them. The routed layouts were not tried with a smaller global-route margin.
- The reorder broke lane B's logic in one trial, and CI then proved only the placed netlist, which the reorder comes after. The simulation that found it is the ECO's netlist edit, which compares the next state of 138 registers; every register was then compared in a one-off simulation, not in a committed check. CI now proves the reordered netlist instead (commit 970eaf4). On the broken trial's netlist, made again with that trial's script, the proof ended ``INCONCLUSIVE (exit 2)`` after about 15 minutes, with no relation found between the registers, which fails CI; on the fixed one it gives ``EQUIVALENT`` in 100 s.
- The ECO scripts changed: new cells are placed by their drivers and loads, and the SLVT swap in place takes every late path through the change's cells. The netlist edit itself is unchanged.
- The spare cells are not used by any change yet, so no metal-only ECO has been tried on them.
- The release runs used ``make signoff-eco`` and ``make signoff-block`` as two commands, ECO first, so that the level not yet signed off at 1.1 had its verdict first. ``make signoff`` runs the same two targets with the block first; it was not run as one command at 1.1.
- The DRC deck ran on 145 of the 722 windows in each run, the same windows as before, and no run drew others.
