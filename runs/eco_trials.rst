Trials of the saturating fetch-add ECO
======================================

These runs took the saturating signed fetch-add (opcode 10, patches in ``eco/``) into a routed database with ``make eco-layout``, on four threads, about 5 to 8 minutes each with the proof. The first trial started from the layout of commit 09eb01b, the two later ones from the closure run's layout (commit 743e080), which differs from it only in the scan enable tree. The first trial proved the ECO netlist equal to the patched RTL and kept every unchanged cell in place, but missed setup at SS in both lanes; the two later trials closed it. Trial 2 became the ECO of release 1.0 (see `Sign-off of the ECO`_). Slack figures rest on the typical-only macro views and are estimates.

What changed
------------

The register comparison of the frozen and the patched synthesis, paired by name, found exactly the 138 registers of the ECO plan (``new_value`` of both lanes and ten ingress registers) and left no point undecided.

The first method copied the changed registers' fan-in cones from the patched netlist, reusing every routed gate that computes the same function from the same matched inputs. It added 1,370 cells: the router's repairs had merged gates of the frozen netlist, and the patched synthesis had restructured the ALU, so even the frozen netlist against the routed one needed 284 new cells. The trial then took the plan's fallback for the lanes: one AO222 select for each bit of ``new_value``, which passes the frozen result, the adder's sum or the clamp value, driven by a decode of opcode 10, the overflow flag and the clamp value. The sum nets are the lane's own adder outputs, each given a small buffer beside the adder, and the sum bits that the frozen logic had folded away (18 in lane A, 8 in lane B) are rebuilt. The ingress keeps the cone copy. Before any layout edit, the script compares all 138 registers with the patched netlist over 2,048 random patterns.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 309 (136 in lane A, 137 in lane B, 26 in the ingress, 10 repair buffers)
   * - cells removed
     - 28, the ingress decode's gates and buffers left without loads
   * - cells resized, unchanged cells moved
     - 0, 0
   * - fill cells taken out or changed
     - 645 of 181,531
   * - nets routed again as asked, router violations
     - 639, 0
   * - nets the router moved unasked
     - 74 (listed in ``build/eco/flow/eco_nets.rpt``)
   * - free sites within 10 um of each lane's ``new_value`` registers
     - 41,064 (lane A) and 36,860 (lane B), room for about 4,800 and 4,300 cells of the ECO's average size
   * - equivalence of the ECO netlist with the patched RTL
     - EQUIVALENT
   * - sign-off ``--only frozen``
     - PASS, 7 of 7 items

Timing
------

.. list-table::
   :header-rows: 1

   * - path
     - before
     - after
   * - lane loop at SS, ``old_value`` to ``new_value``, lane A / lane B
     - +60.0 / +67.6 ps
     - -59.5 / -56.2 ps
   * - any path into ``new_value`` at SS, lane A / lane B
     - +34.6 / +67.6 ps
     - -77.0 / -56.2 ps
   * - functional setup, whole design (WNS / TNS)
     - +20.7 ps / 0
     - -77.0 ps / -7,038.6 ps
   * - hold at FF, functional / shift
     - +9.9 / +9.8 ps
     - +9.9 / +9.8 ps

The AO222 costs about 45 ps, and its load on the adder outputs slows them further; the repair resized only the new cells. The plan's estimate of 30 to 40 ps and a margin of 4 to 32 ps did not hold.

Closing setup
-------------

The first trial's worst path was not the sum but the overflow flag: bit 63 of the sum, its buffer, an XOR, two ANDs and a buffer of 42 loads to the select. The flag now comes from the carry into bit 63, which equals bit 63 of the sum when the signs are equal, so it skips the sum's XOR and buffer. The two select controls each drive all 64 selects and come from x6 SLVT gates. After routing, the stage moves the cells of every path into ``new_value`` below the 10 ps setup margin to their SLVT view in place, pass by pass; the SLVT view has the same footprint and pins, so no cell moves and no wire changes.

.. list-table::
   :header-rows: 1

   * - figure
     - first trial
     - trial 1
     - trial 2
   * - change
     - AO222 select, flag from the sum
     - flag from the carry, x2 flag gates, SLVT in place
     - as trial 1, x6 flag gates
   * - lane loop at SS, lane A / lane B
     - -59.5 / -56.2 ps
     - +12.2 / +9.1 ps
     - +15.7 / +34.0 ps
   * - functional setup at SS, WNS / TNS
     - -77.0 / -7,038.6 ps
     - +9.1 / 0 ps
     - +15.7 / 0 ps
   * - hold at FF, functional / shift
     - +9.9 / +9.8 ps
     - +9.9 / +9.8 ps
     - +9.9 / +9.8 ps
   * - cells added / removed / moved to SLVT in place
     - 309 / 28 / 0
     - 306 / 28 / 37
     - 306 / 28 / 66
   * - nets routed again as asked / moved by the router unasked
     - 639 / 74
     - 638 / 76
     - 638 / 67
   * - unchanged cells moved
     - 0
     - 0
     - 0
   * - SLVT share
     - 
     - 6.1%
     - 6.1%
   * - equivalence with the patched RTL
     - EQUIVALENT
     - not run
     - EQUIVALENT

In trial 2 only the frozen result input of the select limits the lanes; through the sum, the flag and the clamp value the slack is 83 to 241 ps. Sign-off's frozen check passes on it (7 of 7 items) and counts 718 nets rerouted and 66 cells resized, within the draft goals of 272 to 400 cells added and 540 to 800 nets rerouted. The specification's estimate of 30 to 40 ps for the select and a flag 40 ps early did not hold until the flag was taken from the carry.

Sign-off of the ECO
-------------------

Trial 2 is the ECO of release 1.0. ``make signoff-eco`` rebuilt it byte for byte in a fresh clone and its whole sign-off run with the release bars is in the record "Release 1.0". Its configuration now reads the patched copy's design description (``build/eco/design.json``, written by ``make eco-source``), so the design, bench, coverage, mutants, rtl and equiv checks judge the patched RTL and bench. The ``except`` list names the 28 cells that the change removed, all of them in the frozen ingress decode, and sign-off's frozen check finds every name among its changes. The goals are derived in the patched specification's ECO plan.

.. list-table::
   :header-rows: 1

   * - figure, sign-off frozen and goals checks
     - value
     - goal
   * - cells added
     - 306
     - 272 to 400
   * - cells removed
     - 28
     - named in ``except``
   * - cells resized (SLVT in place)
     - 66
     -
   * - unchanged cells moved
     - 0
     - 0 (placement kept)
   * - nets rerouted
     - 718
     - 540 to 800
   * - ports, pins, pin order, outline, clock tree
     - unchanged
     - unchanged

The sign-off count of 718 nets includes the 638 nets that the stage asked the router to route again and the 67 that the router changed unasked. The other 13 were not traced to a cause. At sign-off the lane loop is the ECO level's worst setup path, +33.3 ps at SS from ``u_lane_a.old_value[0]`` to ``u_lane_a.new_value[22]``, where the flow's own timing read +15.7 ps after the change and +60.0 ps before it.
