Release 1.0
===========

Release 1.0 rests on two whole sign-off runs with the release bars, one for each database. ``make signoff`` made them in its two parts, each in a fresh clone with an empty ``build/``, on a 15-core machine, so nothing was reused from earlier builds. Slack, power and IR figures rest on the typical-only macro views and are estimates.

Runs
----

.. list-table::
   :header-rows: 1

   * - part
     - commit
     - what ran
     - time
   * - ``make signoff-block``
     - 176ecf8
     - synthesis and layout to GDS, hand-off views with constraint read-back, view check and compare, own checks, then ``signoff run signoff/lynden_tae.toml -j 4 --release``
     - 2 h 30 min 32 s: layout 8 min 15 s, views and own checks 6 min 21 s, sign-off run 2 h 15 min 35 s
   * - ``make gds eco-source eco-layout eco-equivalence eco-handoff eco-checks``
     - 20c761c
     - the same layout again in a second clone, the patches, the ECO synthesis, register comparison, netlist edits, ECO layout stages and GDS, the proof against the patched RTL, the ECO's hand-off views and own checks
     - 24 min
   * - ``signoff run signoff/lynden_tae_eco.toml --only design,bench,size,placement,routing,power,slack,clocks,sdc,constrained,exceptions --record -j 4``
     - e4e5833
     - the ECO level's figures for ``runs/signoff.csv``, since a release run compares with the record and refuses to write it
     - 1 h 42 min, beside the next run
   * - ``make signoff-eco``
     - e4e5833
     - the second clone brought to that commit, which changed no layout input, so only the patched copy, the hand-off checks and the own checks ran again before ``signoff run signoff/lynden_tae_eco.toml -j 4 --release``
     - 2 h 35 min 1 s: patched copy, hand-off checks and own checks 5 min 47 s, sign-off run 2 h 28 min 57 s

The second clone's frozen layout is byte for byte the first clone's (DEF, final netlist and synthesized netlist compared), and its ECO layout is byte for byte the one of trial 2 (runs, record "Trials of the saturating fetch-add ECO"). The first part's sign-off run ended before the second part's started, so only one whole run was under way at a time. The record run is a partial one and ran beside it. The first attempt at the second part asked for ``--release --record`` and stopped at once:

.. code-block:: text

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS lynden_tae: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lynden_tae-eco: 31 passed; not applicable: antenna, levels, faults

No check is pending at either level. antenna is not applicable because the kit has no antenna rules, levels because the block has no hardened sub-block, faults because neither configuration lists a project-specific fault, and frozen at the block level because the frozen design is the start of the ECO.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``lynden_tae``
     - ``lynden_tae-eco``
   * - setup slack at SS, functional / shift
     - +35.8 / +1,133.2 ps
     - +33.3 / +1,133.2 ps
   * - hold slack at FF, functional / shift
     - +8.9 / +9.3 ps
     - +9.0 / +9.3 ps
   * - worst setup path at SS
     - ``u_counter.append_head[47]`` to the counter register file's write data
     - ``u_lane_a.old_value[0]`` to ``u_lane_a.new_value[22]``, the lane loop through the new select
   * - static IR drop, VDD / VSS
     - 2.36% / 1.60%
     - 2.36% / 1.60%
   * - power on the workload at TT
     - 119.6 mW (103.1 mW in the macros)
     - 119.6 mW (103.1 mW in the macros)
   * - cells at synthesis / after layout
     - 101,772 / 131,694
     - 101,671 / 131,972
   * - cell area, wire length
     - 20,810 um2, 1,205,060 um
     - 20,846 um2, 1,208,423 um
   * - rtl check
     - 27,203 of 27,303 registers and every output and macro input proved, the rest equal in 64 random runs of 20,000 cycles
     - 27,199 of 27,211 registers and every output and macro input proved equal to the patched RTL, the rest equal in 64 random runs of 20,000 cycles
   * - coverage, lines / branches
     - 99.9% / 99.6%
     - 99.9% / 99.6%
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 18 of 20
   * - DRC, LVS
     - no marker outside the 16 rules that stock blocks break, in 145 of 722 windows; LVS clean
     - no marker outside the 16 rules that stock blocks break, in 145 of 722 windows; LVS clean
   * - bench figures
     - 2.000 atomics per cycle, chain interval 2.000, hit latency 8
     - the same

The rtl check's count of registers differs between runs of the same netlist: the closure run proved 27,205 of 27,211 on the same layout. The block's figures equal the closure run's (runs, record "Closure of the frozen design") and its record check passed on all 21 recorded figures.

Own checks
----------

Both layouts pass every own check: utilization 54.1% and 54.2% (band 53% to 55%), SLVT 5.9% and 6.1%, every pin on its edge, core_clk insertion 257.6 to 296.8 ps at SS with skew 39.2 ps and port registers within -13.3 and +12.0 ps of their mean arrival on both, no control output unknown after reset, and all 16 scan chains shifted on each final netlist. The hand-off views of both layouts pass the constraint read-back and the view check (largest difference from flat timing 2.75 ps at SS on the block and 1.57 ps on the ECO, bound 5 ps), and both layouts rebuild the committed pin table and top constraints exactly.

What was not run
----------------

The DRC deck reads 145 of the 722 windows of the die, as the sign-off command draws them. Six mutants of the frozen RTL survive and have no better test yet (runs, record "Bench coverage and the second mutants round"). The three SPEF corners come from one rule set. Equivalence of the ECO netlist to the patched RTL was proved by ``make eco-equivalence`` and by the sign-off equiv and rtl checks, and the frozen check compared the ECO layout with the signed-off one. No silicon or top-level integration exists to compare with.
