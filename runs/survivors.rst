Surviving mutants and CI time
=============================

Release 1.0 left mutants of both benches without a test. A fresh run of the mutants check on each configuration (``signoff run ... --only lock,design,bench,coverage,mutants -j 6``, before any bench change) gave the figures of the release runs:

.. list-table::
   :header-rows: 1

   * - configuration
     - all modules
     - control logic
     - survivors
   * - ``lynden_tae``
     - 27 of 30
     - 17 of 20
     - 4, 5, 27 (all); 90, 99, 109 (control)
   * - ``lynden_tae-eco``
     - 27 of 30
     - 18 of 20
     - 4, 5, 27 (all); 90, 109 (control)

In the patched run the command's own analysis proved mutant 99 equivalent and drew another mutant in its place. In the frozen run the same analysis did not decide it in time, so it stayed a survivor. The numbers are the draw's, and the draw depends only on the RTL, so the new tests did not move it.

How the survivors were simulated
--------------------------------

The bench prints every port transfer, with its core cycle, when it is given ``+trace``. Each survivor was simulated alone in all twelve runs, from the mutants check's own build with only that mutant switched on, and its transfers were compared with those of the clean run. The table gives the first transfer that differs and what it means. Every run not named showed no difference at all. These runs took the plusargs of ``design.json`` and the clock period but not the simulator's seed options that the sign-off command adds, so their rate figures differ a little from the sign-off figures.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutation
     - what it changes at the ports
     - answer
   * - 4 (all)
     - reset value of ``u_counter.slot_bank`` bit 0 inverted (``tae_counter.sv`` line 291)
     - nothing in any of the twelve runs
     - equivalent: ``make mutant-proofs`` proves the mutated RTL equal to the frozen RTL from the power-up reset (below). A walk slot's bank is read only while the slot is busy, and dispatch writes it first.
   * - 5 (all)
     - the hand of register file 0's merge buffer wraps to entry 4 instead of 0 after evicting entry 6 (``tae_counter_bank.sv`` line 646)
     - ``rates``: an event is taken at cycle 4,991 where a command was, and the random-banks figure moves from 1.552 to 1.603; ``backpressure``: the release with tag 805f leaves at cycle 1,169 instead of 1,166, and later two releases of different lists swap; ``counters``: the release with tag 86da leaves at cycle 18,437 instead of 18,439
     - no test: the search still covers all seven entries and takes only allowed victims, dirty rows are written back whichever is taken, so no count is lost and no bank stalls. Only which row stays resident changes, and with it the edge of later releases. The interface specification gives no release latency, leaves the order of releases of two lists to the block and states the counter rates as measured, not guaranteed, so no bound exists that the difference breaks.
   * - 27 (all)
     - a predecessor compare inverted in ``u_scoreboard.stageable`` (``tae_scoreboard.sv`` line 336); in the mutated netlist it inverts one multiplexer output of entry 11's "predecessor in flight" term
     - ``random`` seed 1: a command is accepted at cycle 5,346 instead of 5,345, and two responses on rsp1 to different words swap; ``random`` seed 2: the writeback at cycle 4,837 carries word 0xd2030 instead of 0xd2028 (another victim); ``misses``: in the ``parked_releases`` task the release to the parked word (tag 878e) leaves at cycle 34,274 instead of 34,273 and a release to a cold word moves one edge earlier, and each of the ten variants moves responses by one to three edges
     - no test: entry 11, a released atomic parked behind a predecessor in entries 0 to 6, replays when the predecessor is freed rather than three edges after it issues, or right behind the predecessor's own replay. The staging that lets a replay go still reads the unmutated predecessor state, so it never replays before its predecessor, and every result and every per-word order is unchanged (the ``parked_releases`` task of ``misses`` parks the release in entry 11 behind a miss in ten variants and changes only response edges, with identical values; 120 further runs of ``random``, ``misses`` and ``backpressure`` with seeds 3 to 42 passed). The specification lets a parked entry replay when its predecessor issues again or is freed, in round-robin order, and the interface bounds latency and rate only for hits without contention, so no bound exists that the difference breaks.
   * - 90 (control)
     - the second completion port of register file 1 never misses in the merge buffer (``tae_counter_bank.sv`` line 214)
     - ``rates``: released responses leave one edge later in the distinct-completions burst (1.185 instead of 1.330 atomics per cycle there); ``counters``: both response streams shift one edge at cycle 14,613
     - caught by ``counter_pairs`` in ``counters``: two completions to one counter outside the buffer, folded into one merge, are applied three times, and a release comes early: ``ERROR: checker: cycle 15683: tag 8672 released on counter 171 before its threshold 000000a5 (count at most 000000a2)``
   * - 99 (control)
     - ``spare_valid`` stuck at 1 in the event unit's head load (``tae_event.sv`` line 40), so the head data register also loads while the head is free and nothing arrives
     - nothing in any of the twelve runs
     - equivalent: ``make mutant-proofs`` proves the mutated RTL equal to the frozen RTL from the power-up reset (below). The head data register loads only while the head is empty, and the counter unit reads the event data only with ``ev_valid`` and its own ready high.
   * - 109 (control)
     - bit 3 of the victim search's place stuck at 0 in register file 1's merge buffer (``tae_counter_bank.sv`` line 466)
     - ``rates``: the event port stops for three edges at cycle 5,026, and the random-banks figure moves from 1.552 to 1.540
     - caught by ``counter_victims`` in ``counters``: with the hand at 5 or 6, the one entry left to evict is never found, the bank stops and a due head is never released: ``ERROR: bench: cycle 46394: block did not settle: head tag 86c9 of counter 184 is due (count 00000002, threshold 00000002) but not released``

The survivor 90 was expected to lose a count. It does the reverse: the second completion is folded into the merge of the same counter and still left in the queue, so it is applied again. A second-port miss that is not folded only waits until it reaches the queue's head.

Proofs of equivalence
---------------------

Survivors 4 and 99 change nothing in any run, and an argument alone does not close them, so each is proved equal to the frozen RTL by the equivalence checker. Each mutant is written as a patch of the RTL in ``tests/cases/mutants/`` and applied with fuzz 0 to a copy. Both designs are read in generic gates with every register kept, and compared with registers free (not paired one to one, since the mutant changes a reset value or a load enable) from the power-up reset: both reset pins low together for four core edges, every input free after that, so longer and later resets are covered. ``scan_en`` and ``test_mode`` are held at 0, which is normal operation.

A whole-block proof ran out of its budget for both mutants (about 14 minutes each, with the checker unable to find the relations that hold only while a valid bit is set). The proofs therefore cut out, in both designs, the units that the mutant does not reach, as boxes compared at their pins in every cycle with their outputs free. Since the patch leaves every boxed unit unchanged, equal box pins and equal ports at this level give equal ports of the whole block, which is the stronger claim. The register ring is one of the boxes and ``ring_clk`` is held at 0. The box's outputs are free in every cycle, and the only other flops on that clock form the ring reset's synchronizer, which feeds nothing but the ring, so holding that clock loses nothing.

.. list-table::
   :header-rows: 1

   * - patch (``make mutant-proofs`` and ``make mutant-proofs-selftest`` at commit 262a255, side by side on separate cores)
     - kept outside the boxes
     - expected
     - verdict
     - checker time (4 threads on 4 cores)
   * - ``survivor_04``
     - top, counter unit and trigger, without the counter banks and the release queue
     - equal
     - EQUIVALENT (exit 0)
     - 615 s
   * - ``survivor_99``
     - top, event port and counter unit, without the counter banks
     - equal
     - EQUIVALENT (exit 0)
     - 153 s
   * - ``caught_101`` (head load stuck at 1, caught by the bench)
     - as for 99
     - different
     - NOT-EQUIVALENT (exit 1) at a counter bank's ``event_valid`` pin
     - 5 s
   * - ``caught_94`` (event head always free, caught by the bench)
     - as for 4
     - different
     - NOT-EQUIVALENT (exit 1) at a counter bank's ``event_valid`` pin
     - 10 s

``make mutant-proofs-selftest`` runs the two caught mutants and passes only when the checker reports a difference, so the proofs are seen to fail where a mutant does change the design. A proof passes on exit 0 alone. A stale patch, a patch that changes nothing, a patch that changes a boxed unit and a missing tool each fail the target. The pass line of survivor 4 names what the proof lets off:

.. code-block:: text

    EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0, ring_clk=0; the run starts from a reset, 4 ticks of core_clk: core_rst_n=0, ring_rst_n=0, all at once; control_rule: off (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 16

The control rule is off because every clock gate counts as a clock of its own, and the gates and reset synchronizers are the same in both designs. The proofs say nothing of test mode, which the bench enters in one run. The box lists are chosen by hand, and the reason for holding ``ring_clk`` rests on this design's structure, which the script does not check.

Survivor 4 is also a survivor of the patched draw. The ECO's patches change the ALU, the ingress and the package, not the counter unit or the trigger, and the same proof run on the patched copy (``tools/mutant_proof.sh`` with the patched copy as its root, outside ``make``) gave EQUIVALENT (exit 0) after 626 s. Survivor 99 needs no proof there, since the command's own analysis proved it equivalent in the patched draw.

New tests
---------

Two new tasks run at the end of ``counters``, after ``counter_evictions``, and a third at the end of ``misses``:

- ``counter_pairs`` sends, for each register file, incoming atomics that complete twice in a row to each of 16 counters while events to 24 new counters of the same file take the register file's read at every edge. Each target counter holds a post one past its final count, and a last event of 1 releases it, so an extra or a lost completion shows as an early or a missing release.
- ``counter_victims`` runs three rounds, each after a core reset. Seven new rows fill each merge buffer, the first five, six or seven entries are replaced in hand order, every row is hit again except entry 1, entry 2, or entries 0 and 4, and one more new row follows. The new row and the rows it may have replaced are then read back through a release at threshold 1.
- ``parked_releases`` parks a release in scoreboard entry 11 behind a miss to its word, in ten variants: five list layouts (the miss from an incoming atomic in entry 0 or 4, or from an earlier release of the list in entry 1 or 5, and in two of them a second atomic to the word), each with the fills returned oldest first and newest first. It reaches the case where survivor 27 changes the ports, and the checker holds every value and the per-word order there. Lane B takes the lowest free odd entry, which the specification does not state, and the task does not fail if the aimed entry is missed. Its progress line prints the entries that the fill reads name, and in every seed they were the aimed ones.

With the new tasks, 90 fails only ``counters`` and 109 fails only ``counters``. The other four survivors pass every run, 27 with the differences given above. Every run passes with no mutant on. The twelve runs simulate in 16.0 s instead of 13.8 s (the sign-off figure ``rtl_simulation_s`` of the record run, against the first run of this record), well within the command's 40 s. ``counters`` now runs 19,118 cycles instead of 15,081, and ``misses`` 37,024 instead of 34,167.

Figures after
-------------

The figures come from the record runs of the final bench, ``signoff run signoff/lynden_tae.toml --only lock,design,bench,gatesim,coverage,mutants --record -j 7`` and the same on ``signoff/lynden_tae_eco.toml``, side by side at commit ba255c1 with the patched copy made from it. An earlier pair of record runs at commit b71f2b1, before the ``misses`` task, gave the same figures. Both passed every check they ran, gate-level simulation of all twelve runs on the synthesized and the final netlists included (24 of 24 items each). The bench's rate figures did not move, so ``runs/signoff.csv`` was rewritten with the same values.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lynden_tae`` before
     - ``lynden_tae`` after
     - ``lynden_tae-eco`` before
     - ``lynden_tae-eco`` after
   * - mutants caught, all modules (bar 26 of 30)
     - 27 of 30
     - 27 of 30
     - 27 of 30
     - 27 of 30
   * - mutants caught, control logic (bar 14 of 20)
     - 17 of 20
     - 19 of 20
     - 18 of 20
     - 20 of 20
   * - survivors
     - 4, 5, 27, 90, 99, 109
     - 4, 5, 27, 99
     - 4, 5, 27, 90, 109
     - 4, 5, 27
   * - lines covered
     - 99.9%
     - 99.9%
     - 99.9%
     - 99.9%
   * - branches covered
     - 99.6%
     - 99.6%
     - 99.6%
     - 99.6%
   * - mutants check time
     - 651 s (6 jobs)
     - 910 s (7 jobs, beside the other record run)
     - 622 s (6 jobs)
     - 877 s (7 jobs, beside the other record run)

The sign-off command counts 4 and 99 as survivors, since its own analysis does not decide them in its time; the proofs above answer them. The ECO's patches still apply with fuzz 0, and its bench carries the new tasks.

Weaknesses
----------

- ``counter_victims`` aims at the hand positions 5 and 6 through this design's fill order (lowest free entry first, then hand order). On another buffer it still checks the counts but no longer reaches those positions.
- The checker sees an over-count only as an early release, once every completion that could explain it has been answered, and only on counters with a list. The distinct-completions burst of ``rates`` reads back 4 of its 128 counters.
- The interface says that a traffic pattern of the rates section is sustained and then calls the figures not guaranteed, which limits what a rate check can claim.
- One random stream drives the bench, the host and the response stalls, so after a mutant's first difference the later traffic differs too. The comparisons above read only the first difference.
- Each proof holds its run to the first four cores of the cores it may use, so two proofs started side by side share those cores unless each is given its own set (``taskset -c 4-7 make ...``), as the runs above were.
- In the clean design a replay never issues as a chain, because staging passes through a registered ready bit and the predecessor is at least three edges old. The chained replay path on lane B is reached only by survivor 27, where its results were correct.

CI time
-------

CI ran every step in one line, so the mutants check and the early checks, the two long steps, followed each other. Each step was timed in a clean clone with an empty ``HOME`` on the 15-core machine. The first two runs had one equivalence proof of about three cores running beside them (load average 9 to 15), the final run had the machine to itself. The final run is of the release's bench, with all three new tasks:

.. list-table::
   :header-rows: 1

   * - step
     - before, commit 1305a6e (s)
     - after, commit b71f2b1 (s)
     - final, commit a2b5c79 (s)
     - lane after
   * - install and tool check
     - 7
     - not timed alone
     - not timed alone
     - first
   * - ``bench``: lock, design, bench, coverage, mutants
     - 574 (8 jobs)
     - 577 (6 jobs)
     - 533 (6 jobs)
     - function
   * - ``model-selftest``
     - 0
     - 0
     - 1
     - function
   * - ``check-floorplan-selftest``
     - 1
     - 0
     - 0
     - layout
   * - ``place``: synthesis to legal placement
     - 125
     - 139
     - 124
     - layout
   * - ``early``
     - 758
     - 665
     - 656
     - layout, beside the next four
   * - ``check-floorplan``
     - 14
     - 12
     - 12
     - layout
   * - ``equivalence``
     - 133
     - 149
     - 117
     - layout
   * - ``eco-bench-quick``
     - 70 (default jobs)
     - 82 (4 jobs)
     - 79 (4 jobs)
     - layout
   * - ``eco-model-selftest``
     - 0
     - 2
     - 1
     - layout
   * - whole ``.ci/run``
     - 1,682 (28 min 2 s)
     - 809 (13 min 29 s)
     - 785 (13 min 5 s)
     -

Two steps take almost all the time. The mutants check is most of ``bench`` (571 s of its 574), and the early checks spend about ten minutes timing the placed design on one thread. Neither can be made shorter without dropping a check, so they now run side by side. ``make ci`` starts two lanes. The function lane runs the bench checks with 6 jobs and then the model's self-test. The layout lane runs synthesis and placement with the flow's 8 threads, and then the early checks on one thread beside the floorplan check, the equivalence proof (8 threads, about 2.5 minutes) and the ECO's design and bench checks with 4 jobs. At the most, 6 + 8 + 1 = 15 threads run at once, and the tools keep their thread counts, so the layout and the proof repeat exactly. The critical path is now the layout lane: placement and the early checks, about 13 minutes. Each step prints ``ci: STEP took N s``.

The run at b71f2b1 carried the two new tasks of ``counters``, the final run also the task of ``misses``. No check was dropped and no bar changed.

Undecided points of the rtl check
---------------------------------

The rtl check proves each register's next state, each output and each macro input of the final netlist equal to the RTL, and lets a point that no proof decides rest on 64 random runs of 20,000 cycles. Its note on such points has read differently from run to run of the same layout: 27,203 of 27,303 registers proved in the block's release run, and 91 of 84,064 compare points undecided in a later fresh-clone run of release 1.0.

The check was run three times on the block's layout, rebuilt from release 1.0's sources, with ``--only rtl`` and their own output folders: once with 4 jobs beside the record run, and twice with 2 jobs. All three printed the same line and took 31 to 32 minutes:

.. code-block:: text

    PASS  rtl          7 of 7 items passed, 1935 s
            note: not a full proof: 7 of 83964 compare points rest on 20000 random cycles (u_counter.bank[0].u_bank.entry_gate[3].data[51], u_counter.bank[0].u_bank.entry_gate[5].data[51], u_counter.bank[1].u_bank.entry_gate[1].data[51] and 4 more)

Its items read ``27204 of 27211 registers' next states proved equal to the RTL``, ``327 of 327 outputs`` and ``2004 of 2004 macro inputs``. The same check on the ECO layout (``signoff run signoff/lynden_tae_eco.toml --only rtl -j 2``) printed ``not a full proof: 12 of 83964 compare points rest on 20000 random cycles`` with 27,199 of 27,211 registers, the figure of the ECO's release run. The check's log shows that its proofs are bounded by a count of solver conflicts (100, then 3,000 for the rest), not by time, so for one set of inputs the result repeats, as the three runs show. What moves between the earlier runs is the number of compare points itself: the release run counted 92 registers more (27,303) and the later run 100 compare points more (84,064) than these runs, about as many as the extra undecided points. Both of those were whole runs of the block, while the ECO's whole release run counted the same 27,211 registers as the runs here. Their logs did not survive the machine that made them, so what made the check build more points in them was not found. The seven points left here are bits 51 and 52 of the data registers of the counter unit's merge-buffer entries, which sit behind their entry's clock gate, and all of them agree with the RTL in the random runs.
