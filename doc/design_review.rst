Lynden-TAE design review
========================

The plan was reviewed before design work against the requirements alone, by working concrete cases through it. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Rows D1 to D12 come from the first review of the plan, rows D13 to D17 from a second reading of it, rows E1 to E5 from the review of the late change and rows F1 to F5 from that of release 1.1. Every case held for the plan as written, and each fix is in the specification. Test names are bench runs (``+test=NAME``) unless they name a model or a flow step.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - row
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - D1
     - Two fetch-adds to one word are accepted on lane A at edges c and c+1. The bypass compares only the other lane, so the second reads the word before the first writes it, and one add is lost.
     - high
     - The edge-2 bypass compares against every atomic issued by either lane at the previous edge and by the other lane at the same edge.
     - ``chain`` (same word back to back on each lane and across lanes); the pipeline model
   * - D2
     - A dependent atomic waits for the first one's result, but that write owns the bank, so a chain runs every three cycles.
     - high
     - A dependent atomic takes the forwarded value, skips the data read and only queues its write.
     - ``chain``, figure chain_interval_cycles
   * - D3
     - Reading both ways and writing one in a single-port bank reaches two atomics per cycle only for a crafted bank order, and the port brings at most one command per cycle, so a long window gives about 1.3.
     - high
     - Tags are read first and only the hit way's data macro is read, with a write buffer per macro. Throughput is measured over a 400-cycle burst from 512 preloaded posts, the two atomics of each cycle on different banks.
     - ``workload``, figure atomics_per_cycle; ``rates`` prints the random-bank rate as information
   * - D4
     - A release empties counter 7's list at the edge at which a post appends to it. The post sets the tail to an entry that no head points to, so it is never released.
     - high
     - Next pointers are in flops, and the posted entry becomes the head when a release empties the list at the same edge.
     - ``counters`` (a release that empties a one-entry list raced against a post to it)
   * - D5
     - A hit writes way 0 of a set while a miss to another word of that set evicts way 0 with data read before the write, so the writeback loses the hit's result.
     - high
     - The scoreboard tracks bank, set and way, a victim held by an atomic in flight is not taken, and the writeback reads the victim after its last buffered write.
     - ``misses`` (hit and conflicting miss to one set at offsets up to four edges, across lanes and on one lane); the pipeline model
   * - D6
     - A count that wraps past its threshold is never seen to reach it by an unsigned compare, and the list stalls.
     - high
     - A head is due when (count - threshold) mod 2^32 is below 2^31.
     - ``counters`` (posts on both sides of the wrap and of the half range)
   * - D7
     - A core reset falls with a fill outstanding. A command is still accepted at the reset edge, and after the reset a new miss reuses entry 0, so the old fill is taken as the new word.
     - high
     - Ready outputs are gated by the synchronized reset, ids carry a reset generation, and fills from before the reset are dropped.
     - ``core_reset`` (fills outstanding, a command at the reset edge, a command and a stale fill at the first ready edge)
   * - D8
     - After an even number of ring writes the crossing toggle is back at its reset value, so a core reset reloads nothing and the core runs with defaults.
     - medium
     - The configuration crosses in a loop that never stops, and the core keeps cmd_ready low until a full copy has arrived.
     - ``core_reset`` and ``ring_reset``, each after an odd and an even number of ring writes
   * - D9
     - All 512 entries are posted on one counter, the 513th post stalls the ingress, and the atomic behind it, whose completion would release the list, never enters.
     - medium
     - A post that finds the table full gets an error response on rsp0, and the ingress keeps flowing.
     - ``atomics`` (post to the full table, then the atomic whose completion releases it); ``random`` seed 1 fills the table past its size
   * - D10
     - Two misses update one tag row two edges apart, and the second row, built from a copy read before the first write, undoes the first tag change.
     - high
     - Tag rows are written only at miss reservation and fill, merged with any tag write of the same set in flight.
     - ``misses`` (two misses to one set one and two edges apart); the pipeline model
   * - D11
     - At two atomics per cycle with completions, the counter unit needs three or four register-file updates per edge against two.
     - medium
     - Next pointers in flops, so a post writes one row, and a merge buffer combines updates to one counter. The specification states two updates per edge for distinct counters.
     - ``workload`` with completions to eight counters; ``rates`` prints the rate for distinct counters as information
   * - D12
     - The port budgets left out uncertainty and derate, and the clock pin could not be both at the middle of the south edge and west of the data row.
     - low
     - Budgets count from the mean clock arrival, and insertion delay is planned at 300 ps or less. As built, the clock pin is at x = 192.1 um and the core clock mux sits at the centroid of its sinks.
     - The sdc and clocks checks of the closure run (runs, record "Closure of the frozen design"), and ``make clock-report`` on its layout (port registers within -13.3 and +12.0 ps of their mean arrival at SS against 59 ps, insertion delay 257.6 to 296.8 ps).
   * - D13
     - A miss picks way 0 and queues its pending mark, which waits because reads win the tag port. An atomic to the evicted word then reads the old row, hits way 0, and its update is lost when the fill overwrites the way; under the same traffic the fill's tag write never lands.
     - high
     - Every waiting tag write is forwarded to lookups of its set, including lookups already issued, and issue to a bank stops once its tag write has waited four edges.
     - ``misses`` (a miss whose victim is hit while lane A keeps hitting other sets of the bank); the pipeline model
   * - D14
     - The plan both answered a post to a full table with an error and stopped the ingress on it. Stopping deadlocks when the atomic behind the post would release the full list.
     - high
     - The ingress never stops for a full table; the post is answered with status 3.
     - ``atomics`` (as D9)
   * - D15
     - Two core resets in a row return the generation bit to its old value, so a fill requested before the first reset matches a new request with the same id.
     - high
     - The cache counts outstanding fills through core resets and sends no new request until every old fill has been returned and dropped.
     - ``core_reset`` (two core resets in a row with fills outstanding); the north-port model
   * - D16
     - A reset asserted asynchronously reaches synchronously reset flops inside their setup window, so a north request can leave half cleared, and cmd_ready changes inside the neighbour's setup window.
     - high
     - Each reset is synchronized on assertion as well as release, and one registered signal resets the domain and gates its ready outputs. Only while both reset pins are low (a power-on reset, when the neighbour is in reset too) does an asynchronously cleared synchronizer close the core's valid and ready outputs at once, since flops power up in any state.
     - ``core_reset`` (reset while a writeback waits, readies and valids at the reset edge). Metastability itself is not simulated; the fix is structural.
   * - D17
     - The head's threshold is only in the descriptor macro, so every update of a counter with a list needs a descriptor read, and with releases that is three reads per edge against two banks.
     - high
     - Each counter row keeps a lower bound on the distance to the head's threshold, and the descriptor is read only when the bound is reached or the head changes. Successive entries of a list alternate between banks where possible.
     - ``counters`` and ``random`` (completions to counters that have lists); ``workload`` (an event per edge to counters that have lists, at two atomics per cycle)

Late change: saturating fetch-add
---------------------------------

The saturating signed fetch-add (opcode 10) was reviewed in the same way before any patch landed, against the requirements, the patched interface text and the ECO plan. The reviewer worked a forwarded chain that clamps at both bounds, a posted add released on lane B beside a lane A add to the same word, the lane loop's budget with the clamp, the registers that the frozen checks compare, and the exact boundaries. These held; the rows below are the faults found, each now fixed in the ECO's documents (``eco/doc.patch``). The ECO's own runs are recorded in ``runs/`` when they are made.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - row
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - An aligned opcode 10 that does not overflow (old 5, operand 3). The plan kept the frozen result select and added a last 2:1 select, but the frozen select gives the old value for every code it does not name, so the word would stay 5.
     - medium
     - The last select is three-way: the frozen result for other opcodes, the adder's sum for opcode 10 without overflow, the clamp value on overflow.
     - Bench case ``no overflow`` of the ECO's ``saturating.hex``; the equivalence proof of the ECO netlist against the patched RTL (not yet run)
   * - E2
     - The lane loop has 46 to 62 ps at SS and the clamp costs 30 to 40 ps before derate, which leaves 4 ps in the worst case, with no budget for the wire to the 64 register pins and no fallback.
     - medium
     - The plan states the margin, confines hold buffers to the new branches, and names a fallback that keeps registers and placement (a wider last select, add-path cells resized or made SLVT in place).
     - ECO timing at SS and FF in both modes on the ECO database (not yet run)
   * - E3
     - The plan listed the changed registers but not the behaviour that changes at the ports, so a frozen bench case that sends opcode 10 as reserved fails on the ECO netlist with no listed reason.
     - medium
     - The ECO plan gives a table of what opcode 10 does before and after. The bench patch moves the reserved cases to 11 to 15.
     - ``make eco-bench-quick`` (``errors.hex`` regenerated with 11 to 15 reserved, and the ``saturating.hex`` cases)
   * - E4
     - The status row said only that a misaligned opcode 10 changes status, while an aligned one also stops being an error.
     - low
     - The row names both changes.
     - ECO plan text; bench cases with opcode 10 aligned and misaligned
   * - E5
     - The cell estimate left out the clamp value's inverter and buffers to 64 select inputs.
     - low
     - The estimate is about 80 to 90 cells a lane (150 to 160 with split selects), still within the room of about 200.
     - The ECO record's count of cells added per lane (not yet run)

Release 1.1: scan order, hold recovery and spare cells
------------------------------------------------------

The plan for release 1.1 was reviewed against the block's own budgets and checks, on the figures of a fresh build of release 1.0. Each row below is a fault of that plan, now folded into the specification's sections "Scan chain order", "Hold margins", "Spare cells" and "Utilization after release 1.0", with the run that covers it (runs, record "Release 1.1").

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - row
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - F1
     - The release run compares its figures with ``runs/signoff.csv`` within 2%. Cell area 20,810 um2 allows 416 um2 of movement and the hold buffers alone are about 1,436 um2, so the record check fails at both levels, and a record run and a release run together do not fit within a working day.
     - high
     - Both layouts are built first, the record is renewed with ``--only`` on the checks whose figures move, at both levels, and committed in a commit that changes no layout input. The release run then starts on its own from a fresh clone.
     - The record runs, then the release runs of both levels at commit 0fe6b3a, SIGNOFF PASS at each
   * - F2
     - Long scan hops read up to 8 ps better in the flow than at sign-off, so a hop repaired to a 3 ps margin reads about -5 ps at sign-off, in both modes, since a scan input's hold is timed whatever the enable. Ordering by clock leaf adds a long hop at each leaf change. The global-route stage's difference to sign-off was never measured, and the kit's hold cells are barred by the ``*xp*`` dont-use pattern that synthesis shares.
     - high
     - Each repair stage's margin comes from the measured difference to sign-off on its own wire model, over every endpoint with scan hops classed by length, from the worst class. The layout frees the hold cells for its hold repairs alone; synthesis keeps its list.
     - Sign-off hold at FF in both modes; ``make hold-compare`` and its record
   * - F3
     - Removing 80% of the hold-buffer area takes utilization from 54.1% to about 52.5%, below the own check's 53% floor, so ``make checks`` stops ``make signoff``. A band fitted to the result afterwards would relax the target.
     - high
     - The 54% target set the outline at the freeze and the die-area goal holds it. The specification predicts the routed figure before the build (1.0's area, less the planned recovery, plus the spares), and the check's bounds come from that prediction with their reason: a ceiling of 55% and a floor under the prediction.
     - ``make check-targets`` on both layouts and ``make check-floorplan`` in CI, each seen to fail outside its bounds by its self-test
   * - F4
     - Stitching after the clock tree leaves the placed database without chains, so CI's floorplan check fails on every landing, and reordering later changes each chain's last flop, so the scan simulation fails against the placement's chain report.
     - high
     - The stitch stays after global placement. After the tree, each chain is reordered within its own flops and pins, lengths and lockup latches unchanged, and a second chain report serves the routed and ECO netlists. The self-test stays on the placed netlist.
     - CI's floorplan check on the placed and reordered databases and the proof of the reordered netlist against the RTL; ``make scan-sim`` on the routed and ECO netlists with the second report
   * - F5
     - A spare flop with its clock tied stops the placement stage's unclocked-register check, a scan-type spare present at stitching is put on a chain, one inserted later fails both chain checks, and a plain spare flop used by an ECO leaves a register outside full scan.
     - medium
     - The mix has no flop, for those reasons and because the one change so far added no register. The spares go in after the stitch, tied, fixed and dont_touch.
     - ``make spare-census`` on both layouts, seen to fail on a base without spares; CI and the own checks on the spare-cell base

Release 1.2: opcode 11 in the metal layers
------------------------------------------

The plan for release 1.2 was reviewed against the ECO layout's figures of release 1.1, the spare-cell plan and the sign-off command's help. Each row below is a fault of that plan, now folded into the specification's section "Opcode 11 in the metal layers", with the run that covers it (runs, record "Release 1.2").

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - row
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G1
     - On the ECO layout the lanes' loop reads +25.6 ps (lane A) and +54.4 ps (lane B) in the flow at SS. Every spare is an LVT gate at x1 or x2, and a swap to SLVT changes the base layers, so one spare and its wire on a shared select net, which also carries the less-than comparators, takes the loop negative with no fallback.
     - high
     - The patch is derived on the ECO netlist before the build and sits only on nets that the opcode and the CAS equality alone feed, with a predicted slack above the flow's measured setup difference to sign-off (7.0 ps at most); otherwise the change would have been made in the base layers.
     - Go figures in the specification (``make setup-compare``, smallest predicted slack 59.3 ps); sign-off setup at SS on the new level
   * - G2
     - A lane group holds 24 gates of each role at x2 at most. A patch shaped like the 1.0 change, a last select on every result bit, needs 64 selects and drivers for two 64-load control nets a lane, which no group holds by role.
     - high
     - The specification names each reused net with the RTL signal that it is proved equal to, and gives the 19 gates by role and group within each group's stock; no buffer is used, so all 110 stay for repairs.
     - ``make eco2-net-proofs`` and its self-test; ``make eco2-spare-census`` against the planned use
   * - G3
     - A loop of DRC runs with further seeds has no bound and no verdict: each run reads 145 of 722 windows and takes over 70 minutes, and no single verdict covers the union of draws.
     - medium
     - No loop. DRC runs once per level in the release run. The record gives the router's violations on the changed nets and the windows around them that the run's draw did not read.
     - Sign-off drc in the record and release runs; the record's statement of windows
   * - G4
     - With no row for the new level in ``runs/signoff.csv``, the record check stops the first release run, so the three levels cannot pass at one commit the first time.
     - high
     - A ``--record`` run of the new level, its row committed in a commit that changes no layout input, then the release run.
     - The record run of ``lynden_tae-eco2``, then the release runs
   * - G5
     - ``eco.mk`` applies every ``eco/*.patch``, so a patch there would change the ECO level too; a census whose list of uses came from the change script would pass any use; CI ran ``--early`` on the base level only; the copy must change the locked bench's copies and the text of the reserved range.
     - medium
     - The patches stand in ``eco2/`` and are applied after the ECO's. The census reads the planned use from the specification's table and follows each used spare to the registers that the change alters. CI runs ``--early`` on the ECO and new levels' synthesized netlists. Only the copies of the locked bench files change.
     - CI; ``make spare-census-selftest``, which fails on an unplanned use, a use outside the change and a changed free spare
