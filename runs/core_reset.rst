Core reset mends
================

Two faults of the frozen RTL were mended at their cause, and every level was built again on the mended RTL: a new layout of the block, the ECO on it, and the opcode 11 change on the new ECO layout.

Fill reads withdrawn by a core reset
------------------------------------

The fill engine counted a read as owed from its own state and the host's ready (``fill_request_accept = engine_state == ENGINE_FILL && north_req_ready``). The top gates ``north_req_valid`` with ``!rst`` from the edge at which the synchronized core reset rises. When the reset rose at the edge at which the engine would have handed a read over, the host took nothing, but the count of outstanding fills, which survives core resets, rose by one. ``drain_done`` then never set again, and no north request left until a power-on reset. The bench never met it, because its host held ``north_req_ready`` low while ``core_rst_n`` was low.

The bench's locked copies were taken over: the host's ready is free during a core reset, and the ``core_reset`` run sweeps a reset over the 16 edges around a fill read with the host ready throughout. On the RTL before the mend the run failed:

.. code-block:: text

    ERROR: bench: cycle 9773: no fill read sent for a miss after a core reset 4 edges after an earlier miss
    BENCH FAIL

The count now rises only on the handshake that the port shows (``&& !rst``). The run passes, and the bench check passes 17 of 17 items (``signoff run signoff/lynden_tae.toml --only lock,design,bench``). No other count that survives a core reset is formed from a unit's valid: ``north_fill_ready`` already carries the port's gating, and every other count is cleared by the reset.

Torn status copies after a short core reset
-------------------------------------------

The status crossing cleared its request toggle at every core reset. When the acknowledge of the last toggle was still on its way, a reset of 4 to 16 ``core_clk`` edges left ``acknowledge_sync`` equal to the cleared request, so the sender reloaded its held data at the first edge after the reset while the ring node was taking the previous copy. The held-to-ring path is bounded only to 1,176 ps, so such a take could capture a word that the core never held.

``make crossing-sim`` runs the crossing alone with a 1.176 ns source clock and a 10.006 ns target clock, through 2,000 source resets of 4 to 16 edges, 600 to 696 edges apart, and fails on a take less than one ``ring_clk`` period after the held word changed. Its self-test runs the crossing as it was:

.. code-block:: text

    crossing: 2000 resets, 66411 takes, closest gap 47 ps, FAIL        (request cleared by every reset)
    crossing: 2000 resets, 51415 takes, closest gap 20027 ps, PASS     (mended)

Only a power-on reset now clears the request, and the sender never reloads while it is in reset. The configuration crossing keeps its ring reset as the clear, since a ring reset outlasts the core's round trip. The ring node's synchronizer of the core reset sampled a pulse as short as 4.7 ns with a 10 ns clock, so a short core reset could fail to set STATUS bit 24. The core now stretches the reset by 16 edges in a flop of its own (``u_ring.core_reset_flag``) before it crosses. The crossings check found the new crossing unlisted and the old entry matching nothing, and the three configurations now list the flag as a synchronizer crossing.

Layouts on the mended RTL
-------------------------

Synthesis of the mended RTL gave a netlist of the same size but of a different structure and numbering: register outputs kept their names, combinational nets did not. The block's layout ran through unchanged scripts, and the ECO ran on it unchanged. Flow figures, functional mode, worst of SS and FF, on routed and extracted wires:

.. list-table::
   :header-rows: 1

   * - figure
     - block, release 1.1 sources
     - block, mended
     - ECO, release 1.1 sources
     - ECO, mended
   * - setup
     - +11.9 ps
     - +31.4 ps
     - +11.7 ps
     - +25.6 ps
   * - hold
     - +9.2 ps
     - +9.3 ps
     - +9.2 ps
     - +9.3 ps
   * - cells
     - 121,603
     - 117,781
     - 121,884
     - 118,054
   * - cell area
     - 19,936.4 um2
     - 19,574.0 um2
     - 19,972.7 um2
     - 19,607.7 um2
   * - utilization
     - 52.9%
     - 52.4%
     - 52.9%
     - 52.4%
   * - ECO cells added, removed, moved to SLVT
     - 
     - 
     - 310, 29, 85
     - 293, 20, 23
   * - nets routed again
     - 
     - 
     - 642
     - 600

The release 1.1 figures come from the same scripts run on commit 1539f8b's sources in this session. The ECO's lane B loop read -2.2 ps after its first route and +54.7 ps after 23 cells went to SLVT in place. The frozen check's ``except`` list was written again from the new ECO (``make eco-frozen-except``), since the gates that the ECO leaves without loads have new names.

The block's record was renewed before its release run by ``signoff run signoff/lynden_tae.toml --only bench,size,placement,routing,power --record``: the wire length moved from 1.25233e6 to 1.2172e6 um, outside the record's 2%, and the bench's new sweep moved the workload's random-bank rate from 1.577 to 1.633.

Opcode 11 on the new ECO layout
-------------------------------

The metal patch of release 1.2 named combinational nets and select gates of the earlier ECO netlist, which the new synthesis no longer has. It was derived again on the new ECO netlist by the method of the specification's section "Opcode 11 in the metal layers": a bit-parallel simulation of each lane's ``new_value`` cone found four control nets per lane, on five load pins in lane A and six in lane B, and the patch gives each pin the value of opcode 9 with the compare reversed. Run on the earlier netlist, the same search finds exactly the pins of release 1.2's patch. The patch now has 19 spare gates and one tie, and reuses 22 nets, all proved equal to their RTL signals (``make eco2-net-proofs``, 22 of 22, and each fails against its complement in the self-test).

The first layout of the new patch failed the final timing's slew check: lane B's decode added a load to the opcode register's own output ``_004924_``, whose slew at SS rose to 322 ps against the library's 320 ps. The decode now reads ``net2080``, the same signal behind the register's two inverters, and the slew check is clean.

.. list-table::
   :header-rows: 1

   * - patch pin, setup at SS in the flow
     - ECO layout
     - change
   * - lane A take operand ``remap15391/B``
     - 200.0 ps
     - 59.3 ps
   * - lane A ``remap15342/A2``
     - 274.1 ps
     - 202.7 ps
   * - lane B take operand ``_158355_/C1``
     - 178.7 ps
     - 88.1 ps
   * - lane B keep old ``_158374_/A2``, ``_158377_/A2``
     - 229.0 ps, 229.9 ps
     - 157.2 ps, 156.5 ps
   * - ingress ``eco_2/Y``
     - 85.4 ps
     - 123.7 ps
   * - ring ``_123940_/A1``
     - 5,414.5 ps
     - 5,353.5 ps

The change's layout reads setup +22.7 ps and hold +9.3 ps in the flow (the ECO layout +25.6 and +9.3); lane A's adder loop lost 2.9 ps, 2.7 ps of it in the select gate that the patch drives. The rerouted-net bounds, derived from the patch as the specification does, are now 51 to 60, and the partial run of frozen, goals, structure and crossings measured 53 with no cell added, removed, resized or moved. ``make eco2-equivalence`` gave EQUIVALENT, and ``make eco2-checks`` passed, with the mask list showing M1 to M7 and V1 to V6 alone. The netlist's layout DEF built in the working clone was byte for byte the one built beside it from the committed patch.

The flow's setup reads at most 7.0 ps better than sign-off by the ``make setup-compare`` measurement of release 1.2 (record "Release 1.2", section "Go figures"); that comparison was not made again on the new ECO layout.

The block's release run
-----------------------

``make signoff-block`` at commit 042905b, in a fresh clone with an empty ``build/``, took 1 hour 29 minutes with the layout, views and own checks, and gave::

    SIGNOFF FAIL lynden_tae (not signed off): 28 passed; failed: gatesim, record; not applicable: frozen, antenna, levels, faults

Every own check passed in the same run (utilization 52.4%, SLVT 8.1%, core_clk insertion 251.7 to 290.1 ps with skew 38.4 ps, port registers -18.0 to +14.2 ps, reset and scan shift simulations, spare census), and the views passed their check at all three corners. Sign-off read setup +43.4 ps at SS and hold +8.9 ps at FF in both modes, IR drop 2.36% on VDD, power 119.4 mW, coverage 99.9% of lines and 99.6% of branches, and mutants 26 of 30 and 20 of 20.

The gatesim check failed every run on both netlists from one of its random starts (seed 2 on the synthesized netlist, seed 3 on the final one):

.. code-block:: text

    ERROR: host: cycle 1: north request accepted while the core is in reset
    ERROR: host: cycle 1: fill read of d2b3961d02e8 carries data 47c392b4e05d9109
    ERROR: bench: cycle 33917: ports stopped taking input (5 commands, 0 events waiting)

The host counts the core as in reset from time zero and now keeps ``north_req_ready`` high while ``core_rst_n`` is low. From a random start the synchronized core reset acts two or three edges after power-up, as the interface says, so the request flop and the gate behind it can hold a request at the second edge. The host takes it, later returns a fill for it, and the run stalls. Release 1.1 passed the same check because its host held ready low throughout a core reset. Sign-off's gatesim asks a bench to judge no output before reset has acted, and the bench files are the specification's locked copies, so the item stands in ``signoff/pending``. Closing it in the design would need an asynchronous path from the reset pin to the valid outputs, which the specification avoids so that a reset reaches every flop and port gate at the same edge.

The record check failed on one figure, ``excepted_endpoints: 942, recorded as 946``. A partial run of the exceptions check with ``--record`` renewed it for each level on the same layouts.

Survivor 19 of the run reloads the status crossing's held data at every edge outside reset, whatever the acknowledge. No zero-delay run can see it. ``make crossing-sim`` fails on it with 51,127 torn takes of 51,415, closest 1 ps after a change, and the check's self-test now runs that copy too. ``make mutant-proofs`` proved survivors 4 and 99 equal to the mended RTL again.

Whole runs of the ECO and opcode 11 levels
------------------------------------------

Both levels were built again in a second fresh clone at commit 9a62bb2 (``make gds``, then the ECO with its proof, views and own checks, then the opcode 11 change with its proofs, views and own checks). Every step passed, and each of the three layouts was byte for byte the one built in the working tree. The whole runs followed at commit a932ca2 in the same clone, which changes no layout input, with ``--record`` and eight checks side by side. A first ECO run beside the block's partial run and CI was stopped by the machine's memory, so the opcode 11 level ran first:

.. code-block:: text

    SIGNOFF OPEN lynden_tae-eco2 (not signed off): 29 passed; open: gatesim; not applicable: antenna, levels, faults, record
    SIGNOFF OPEN lynden_tae-eco (not signed off): 29 passed; open: gatesim; not applicable: antenna, levels, faults, record

The gatesim items fail as on the block. The rows of both levels were committed alone afterwards.

.. list-table::
   :header-rows: 1

   * - figure
     - block
     - ECO
     - opcode 11
   * - setup at SS, functional / shift
     - +43.4 / +1,142.5 ps
     - +42.8 / +1,142.5 ps
     - +39.9 / +1,142.5 ps
   * - hold at FF, functional / shift
     - +8.9 / +8.9 ps
     - +8.9 / +8.9 ps
     - +8.9 / +8.9 ps
   * - IR drop, VDD
     - 2.36%
     - 2.36%
     - 2.36%
   * - power
     - 119.4 mW
     - 119.4 mW
     - 119.4 mW
   * - mutants, all / control
     - 26 of 30 / 20 of 20
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - frozen check
     - 
     - 293 added, 20 removed, 23 resized, 0 moved, 651 nets rerouted
     - 0 added, removed, resized or moved, 53 nets rerouted

The two change levels leave survivor 99 (control) alive as well, which ``make mutant-proofs`` proves equal to the RTL of the block, as before. The opcode 11 run's DRC draw read 145 of 722 windows. By ``flow/drc_windows.py``, 6 of the 51 changed nets with wires lie wholly in a drawn window, 35 partly and 10 in none.

CI time
-------

``.ci/run`` in a clean clone of commit 0d0a46c with an empty ``HOME`` passed in 9 minutes 35 seconds, beside the block's release run. The function branch took 443 s for the bench, coverage and mutants, 0 s for the model's self-test and 1 s for the crossing check and its self-test. The layout branch took 90 s to place, then beside each other the early checks (396 s) and the rest: the floorplan check 8 s, the spare census and self-tests 5 s, the equivalence proof 209 s, the chain trace 7 s, the ECO level's design and bench checks 51 s and its model 0 s, the opcode 11 level's design and bench checks 44 s and its model 0 s, and the two levels' synthesis and early checks 158 s. A second run in a clean clone of commit a932ca2, with the crossing check's second broken copy, passed in 14 minutes 35 seconds beside a whole sign-off run and a partial one: the bench 585 s, the early checks 585 s, the equivalence proof 285 s, the opcode 11 level's design and bench checks 60 s and its model 1 s, the crossing check and its self-test 1 s.
