Ports at a power-on reset
=========================

Release 1.3 signed off no level, because every gate-level run failed from one of the three random starts at power-up. The block now closes its core handshakes at once while both reset pins are low, every level was built again on that RTL, and each was signed off in a whole run.

The gate-level failure
----------------------

The bench's locked host counts the core as in reset from time zero and judges the north port from the first ``core_clk`` edges while both reset pins are low, with ``north_req_ready`` free. The block entered reset through a two-flop synchronizer and one more register, synchronous on assertion as well as release (design review, finding D16), so from a start in which those flops held their inactive value the synchronized reset acted only at the third edge. Until then a valid flop that powered up high could show ``north_req_valid``, and at the second edge the host took a request that the block never meant, returned its fill later and stalled the run. The RTL runs start from a defined state and the all-ones start holds the synchronizer at reset, so only the random starts failed.

The mend
--------

The architecture asks for resets that are asserted asynchronously at the pin. For a core or a ring reset alone the block keeps the synchronous assertion of finding D16, since the neighbour is running and an asynchronous fall of a ready would land in its setup window. At a power-on reset the neighbour is in reset too and the flops hold no state worth keeping, so there a third synchronizer, ``tae_reset_sync`` (``u_reset.u_power_on_sync``), is cleared at once through its flops' asynchronous clear while both pins are low. Its output closes ``cmd_ready``, ``event_ready``, ``north_fill_ready``, ``north_req_valid``, ``rsp0_valid`` and ``rsp1_valid`` and hides ``north_req_ready`` from the cache, so the count of outstanding fill reads still sees only the transfers that the host sees. It releases two edges after either pin rises, while the synchronized core reset still holds the ports.

Checks of the mend, in the working tree:

- The RTL bench passed 17 of 17 items (``signoff run signoff/lynden_tae.toml --only lock,design,bench``).
- The crossings check of the block's first layout found the new path unlisted (``core_rst_n`` and ``ring_rst_n`` to ``u_reset.u_power_on_sync.stage2``). With the reset crossing listed in each configuration it passed 9 of 9 items.
- ``signoff run signoff/lynden_tae.toml --only gatesim`` on that layout passed every run on both netlists from every start (24 of 25 items). The 25th item failed only because nothing failed under the pending gatesim row any more, and the row was removed.
- The four-state reset check (``make reset-sim``) now also samples the six handshake outputs at every falling ``core_clk`` edge of the power-on reset and fails unless each is 0. Its self-test cuts the asynchronous clear of the two flops in a copy of the netlist, and the check then failed as it should:

.. code-block:: text

    reset: cmd_ready          x  OPEN during the power-on reset (first at edge 1)
    ...
    reset: rsp1_valid         x  OPEN during the power-on reset (first at edge 1)
    self-test: caught handshake outputs open during the power-on reset

Layouts
-------

Flow figures of the block, functional mode, worst of SS and FF, on routed and extracted wires, against the release 1.3 layout:

.. list-table::
   :header-rows: 1

   * - figure
     - block, release 1.3
     - block, power-on gate
   * - setup
     - +31.4 ps
     - +35.2 ps
   * - hold
     - +9.3 ps
     - +9.0 ps
   * - cells
     - 117,781
     - 118,968
   * - cell area
     - 19,574 um2
     - 19,686.7 um2
   * - utilization
     - 52.4%
     - 52.5%
   * - router markers
     - 0
     - 0

The ECO ran on the new base. Its first build read +0.1 ps of setup, on the path from the registered core reset (``u_reset.core_rst_q``) through the port gate to ``north_fill_ready``, which had +80.2 ps on the base. The ECO's rebuilt ingress decode reads the gate's output, and the netlist edit took the copy of that net that an INVx3 drives beside the north edge, so a new AND3 on the far side of the die loaded it: 28.7 fF in place of 18.3 fF, and the inverter's delay rose from 65.6 ps to 80.9 ps, with the slews before it. The other outputs behind the gate lost 40 to 60 ps as well (flow timing at SS):

.. list-table::
   :header-rows: 1

   * - output
     - base
     - first ECO build
   * - ``north_fill_ready``
     - +80.2 ps
     - +0.1 ps
   * - ``rsp1_valid``
     - +95.6 ps
     - +38.0 ps
   * - ``rsp0_valid``
     - +112.3 ps
     - +52.8 ps
   * - ``cmd_ready``
     - +176.8 ps
     - +133.4 ps
   * - ``event_ready``
     - +207.4 ps
     - +163.5 ps

The ECO's SLVT step after routing looked only at paths through the new cells and into the lanes' ``new_value``. It now takes every path under the 10 ps setup margin, since the start meets the margin everywhere. The second build swapped 45 cells (41 before) and read +12.7 ps of setup, on lane B's ``new_value``, and +9.0 ps of hold: 304 cells added, 24 removed, 45 resized, none moved, 615 nets routed again. Its frozen ``except`` list was written again from the 24 removed cells.

A carry net found by random simulation
-------------------------------------

The ECO level's first whole sign-off run on this base (``signoff run signoff/lynden_tae_eco.toml -j 8 --record`` in the release clone at commit 2384e64) failed two checks, and was stopped after them:

.. code-block:: text

    FAIL  equiv        5 of 6 items passed, 1036 s
            fail registers: 1 of 27258 registers' next states differ from the synthesised netlist: u_lane_b.new_value[46]
    FAIL  rtl          5 of 6 items passed, 1592 s

``make eco-equivalence`` had ended with no answer on the same layout twice, once with a wall budget of 7,200 s in place of 1,800 s: the proof left one compare point, ``u_lane_b.new_value`` bit 46, undecided. The ECO script rebuilds six of lane B's sum bits, 46 among them, from the half-sum and the carry into the bit, and it finds the carry net in the lane's adder by simulation over 2,048 random words. Random words seldom make a carry run far, and a net of the new adder matched the carry into bit 46 on every pattern while differing from it when a carry runs across many bits. A simulation of the ECO netlist against the ECO's synthesized netlist, with the operand equal to the complement of the old value with a few bits flipped in half of 8,192 patterns, showed ``new_value[46]`` of lane B differing on 40 patterns, and no other bit.

The script's simulator now gives each lane's operand that form in half the patterns and takes 4,096 patterns. It picks another carry net for bit 46; the same simulation finds no difference on any bit of either lane, and ``make eco-equivalence`` proved the rebuilt ECO netlist EQUIVALENT to the patched RTL. The rebuilt ECO reads +13.0 ps of setup in the layout's timing, and the opcode 11 patch holds unchanged on it, with its patch-point slacks moved by tenths of a picosecond.

Opcode 11 derived again
-----------------------

The new synthesis renumbered the combinational nets and rebuilt the lanes' result selects, so the patch named pins that the ECO netlist no longer had. A functional match of the old ECO netlist against the new one, by bit-parallel simulation of both with the same register values, found all reused nets but one (lane B's ``_080825_``, whose function the new netlist does not form) and only four of the thirteen load pins. The specification's method was therefore run again on the new netlist: a bit-parallel simulation of each lane's ``new_value`` cone over all 16 opcodes and near-equal words found four control nets per lane, on five load pins in lane A and seven in lane B, and the patched cones gave the new function on every bit of both lanes.

Lane A's take-operand pin now reads ``take`` itself rather than its inverse, so one OAI22 gives it where two NOR2 gates stood before: 18 spare gates and one tie in all. ``make eco2-net-proofs`` proved 21 of 21 reused nets. The rerouted-net bounds, derived from the patch, became 47 to 57, and the layout routed 48 nets again with no cell added, removed, resized or moved. The smallest setup slack at a patch pin is +25.6 ps, at lane B's take-operand pin, where the NOR2's input load slows the gate that drives ``take``; the layout's worst setup is +11.9 ps, lane B's ``new_value``, against +12.7 ps on the ECO layout. Lane B's decode reads ``~opcode[0]`` on the register's own output net, whose slew at SS is 221 ps with the spare's load.

The synchronizer's own file
---------------------------

The power-on synchronizer was first written into ``rtl/tae_sync.sv`` below ``tae_sync``, so that file held two modules. It moved to ``rtl/tae_reset_sync.sv`` with its name and contents unchanged (commit d30663f). The file list and the design description, which synthesis and the three sign-off configurations read, name it right after ``rtl/tae_sync.sv``, so synthesis reads the modules in the same order as before. The reset check simulates the netlist, and the crossing check reads only ``tae_sync`` and ``tae_crossing``, so neither list of sources changed.

The move changes no netlist:

- Synthesis of the new sources gave the block's, the ECO's and the opcode 11 level's synthesized netlists equal byte for byte to those of commit 56fd517.
- In a build of commit 56fd517, the netlists after the chain order, of the ECO and of the opcode 11 change were proved EQUIVALENT to the new sources (``make equivalence``, ``make eco-equivalence``, ``make eco2-equivalence``). No layout stage ran again.
- The layouts built from commit d30663f in a fresh clone have the same final netlists, DEF and SPEF as those of the build of commit 56fd517, at all three levels, and the same GDS once the date fields of the GDS headers are left out.

Sign-off runs
-------------

All runs were made in fresh clones with an empty ``build/``, one whole run at a time, with ``--record`` and eight checks side by side.

- ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` at commit 2384e64 built the block to GDS with its views and own checks, which all passed (the hand-off pin table and top constraints rebuilt equal to the committed ones), and its run gave ``SIGNOFF PASS lynden_tae: 29 passed; not applicable: frozen, antenna, levels, faults, record``. Setup at SS +43.0 ps (shift +1,046.8 ps), hold at FF +8.7 ps in both modes, IR drop 2.36% on VDD and 1.60% on VSS, power 119.8 mW, mutants 26 of 30 and 20 of 20, lines 99.9% and branches 99.6%, gatesim 24 of 24 runs. The command then stopped at the ECO's own proof (no answer), 1 hour 2 minutes after its start, with a peak of 16.8 GB.
- The ECO level's run at that commit failed equiv and rtl (section above) and was stopped.
- At commit cc98cb8 the ECO was built again with its proof, views and own checks, which all passed, and its run took 39 minutes: ``SIGNOFF PASS lynden_tae-eco: 30 passed; not applicable: antenna, levels, faults, record``. Setup at SS +25.6 ps (shift +1,046.8 ps), hold at FF +8.7 ps, IR drop 2.36%, power 119.8 mW, mutants 26 of 30 and 20 of 20, frozen check 304 cells added, 24 removed, 45 resized, none moved, 691 nets rerouted.
- The opcode 11 level was built again in the same clone with its proofs (21 of 21 nets), views and own checks, which all passed; the layout rerouted 48 nets with no cell changed. Its whole run was stopped before it finished.
- After the synchronizer moved to its own file, ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` at commit d30663f, in a second fresh clone, built all three levels with their proofs, views and own checks, which all passed, and ran the three whole runs one after another in 2 hours 27 minutes, with a peak of 20.4 GB in one process. Each passed. The block's and the ECO level's figures came out equal to those above, and the record rows with them. The opcode 11 level's run gave ``SIGNOFF PASS lynden_tae-eco2: 30 passed; not applicable: antenna, levels, faults, record``: setup at SS +24.2 ps (shift +1,085.5 ps), hold at FF +8.7 ps in both modes, IR drop 2.36%, power 119.8 mW, mutants 26 of 30 and 20 of 20, frozen check no cell added, removed, resized or moved and 48 nets rerouted, the rtl check with 7 of 83,985 compare points resting on random cycles. The shift-mode setup of all three levels is +1,085.5 ps (``ring_rst_n`` to the ring-in synchronizer); the +1,046.8 ps given above for the block and the ECO level equals the functional mode's recovery slack at the power-on synchronizer's clear, which was given in its place.

- ``make signoff SIGNOFF_JOBS=8`` with the release bars then ran in another fresh clone, built at commit d30663f and moved to cc2df50, which adds only the opcode 11 level's record rows, so no stage was built again. The three whole runs took 2 hours 17 minutes, and each passed with its figures within the record: ``SIGNOFF PASS lynden_tae: 30 passed; not applicable: frozen, antenna, levels, faults``, ``SIGNOFF PASS lynden_tae-eco: 31 passed; not applicable: antenna, levels, faults`` and ``SIGNOFF PASS lynden_tae-eco2: 31 passed; not applicable: antenna, levels, faults``.

The block's and the ECO's survivors are 4, 5, 19 and 28; 28 is the same change on the same line (``tae_scoreboard.sv`` line 336) that earlier draws numbered 27.

``make ci`` passed in a clean clone with an empty ``HOME`` at commit 2384e64 in 12 minutes 38 seconds (bench with coverage and mutants 635 s) and at commit cc98cb8 in 8 minutes 22 seconds.

Proofs of the surviving mutants
-------------------------------

``make mutant-proofs`` was run again on the RTL of commit d30663f. Survivor 99 was proved EQUIVALENT in 102 s, and ``make mutant-proofs-selftest`` showed both caught mutants different, as before. The proof of survivor 4, EQUIVALENT in 615 s at commit 262a255, now ends with no answer: the checker stopped its search at its own time limit after 873 s, and the target failed on survivor 4. A second run stopped after 874 s, and a trial with the job's wall budget raised from 1,200 s to 3,600 s stopped after 919 s, since the search has a limit of its own. The kept part of that proof (top, counter unit and trigger) holds the reset unit, which now has the asynchronously cleared synchronizer; why the proof no longer closes was not worked out. Survivor 4 therefore stands without a proof on this RTL. The sign-off runs count it as a survivor in any case, and their mutant figures stay within the bars.
