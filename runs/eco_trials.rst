First trial of the saturating fetch-add ECO
===========================================

This run took the saturating signed fetch-add (opcode 10, patches in ``eco/``) into the routed database of commit 09eb01b with ``make eco-layout``, four threads, in 7 minutes 47 seconds with the proof. It proved the ECO netlist equal to the patched RTL and kept every unchanged cell in place, but it missed setup at SS in both lanes, so it is not the ECO database. The layout of the closure run differs from this start only in the scan enable tree. Slack figures rest on the typical-only macro views and are estimates.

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

What is next
------------

The plan's second fallback is not yet tried: merge the last select into the frozen result select's output stage, or resize and move to SLVT the frozen add-path cells in place. The space is there: the free room near each lane is twenty times the plan's 200 cells, so the lane needs timing, not area. The ECO's sign-off configuration (``signoff/lynden_tae_eco.toml``) and its goals on cells added (272 to 400) and nets rerouted (540 to 800) are drafts until the ECO database meets timing.
