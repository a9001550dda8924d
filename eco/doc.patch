diff --git a/doc/interface.rst b/doc/interface.rst
index dd47d80..ae67431 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -213,12 +213,17 @@ Every executed atomic reads the 64-bit word at ``address``, writes the new value
    * - 9
      - compare-and-swap
      - operand if old equals compare, else old
-   * - 10 to 15
+   * - 10
+     - saturating fetch-add
+     - old + operand, signed, clamped to the signed 64-bit range
+   * - 11 to 15
      - reserved
      - no access; the response has status 1
 
 Every executed atomic writes its word, even when the value does not change, so the word is written back when it is evicted.
 
+Saturating fetch-add forms the exact sum of old and operand as signed numbers. A sum above 2^63 - 1 writes 2^63 - 1 (0x7FFF_FFFF_FFFF_FFFF), a sum below -2^63 writes -2^63 (0x8000_0000_0000_0000), and any other sum is written as it is, so a sum of exactly 2^63 - 1 or -2^63 is not clamped. The response carries the old value with status 0 and does not show whether the sum was clamped. In every other respect the operation behaves as fetch-add does: it can execute at once or be posted, it takes part in completion counting and in chains to one word, and it runs at the rates in `Sustained rates and latency`_.
+
 Response word
 -------------
 
@@ -236,7 +241,7 @@ Response word
      - the command's tag
    * - 83:80
      - ``opcode``
-     - the command's opcode
+     - the command's opcode, which is 11 to 15 only with status 1
    * - 86:84
      - ``status``
      - see below
diff --git a/doc/specification.rst b/doc/specification.rst
index 6dd1834..bf1c089 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -276,6 +276,21 @@ While the release enable of CONTROL is clear, the walker reads no new rows. A re
 
 After a core reset both register files are cleared in parallel in 128 edges. The trigger manager is ready once each bank has picked its first free entry.
 
+ALU lane
+--------
+
+Each lane carries its atomic beside the tag and data reads, registers the old value in ``old_value`` at edge 5 and the new value in ``new_value`` at edge 6, and pushes the new value into the hit way's write buffer at edge 7. The ALU (``tae_alu``) lies between the two registers and computes every operation in one cycle.
+
+A chained atomic takes its predecessor's ``new_value`` from either lane in place of a data read (see `Scoreboard`_). The lane loop therefore runs from ``old_value`` through the ALU to ``new_value`` in one cycle, and from ``new_value`` through the old-value select back to ``old_value`` of either lane in the next, which gives the chain rate of one atomic every two cycles.
+
+Saturating fetch-add (opcode 10) uses the fetch-add adder. Its clamp follows the adder, in the lane region on the spine between the tag and data macros. The sum has overflowed when the old value and the operand have the same sign and bit 63 of the sum differs from it. On overflow the new value is 0x7FFF_FFFF_FFFF_FFFF for a positive old value and 0x8000_0000_0000_0000 for a negative one, so the clamped value depends only on bit 63 of ``old_value`` and is ready early. Only the overflow flag is late, because it waits for the carry into bit 63.
+
+The ALU half of the loop is the lane's critical path. On two routed layouts of the frozen RTL it has 46 to 62 ps of slack at SS with derates (from the operand in the execute stage, through the adder, to ``new_value``), and the forwarding half has more than 650 ps. The frozen result select gives ``old_value`` for every code it does not name, opcode 10 included, so it cannot carry the clamped sum. The clamp therefore enters as one last select for each bit, after the frozen result select: it passes the frozen result for every other opcode, the adder's sum for opcode 10 without overflow, and the clamp value on overflow. The overflow flag is taken from the carry into bit 63, which equals bit 63 of the sum when the signs are equal, so it does not wait for the sum's last gate, and the two select controls, each driving all 64 selects, come from x6 SLVT gates. The select costs about 45 ps on the frozen result's path, so after routing the cells of every path into ``new_value`` below the 10 ps setup margin, and of any other path that the change takes below it (a new load on an old net), are moved to their SLVT view in place (same footprint, no cell moves). On the closure layout this leaves +15.7 ps in lane A and +34.0 ps in lane B at SS (runs, record "Trials of the saturating fetch-add ECO"). A clamp between the adder and the result select would instead put the flag, its buffers and a multiplexer in series with the sum, about 90 ps, and would miss the period. Clamping after ``new_value`` would leave the ALU path alone, but it would need a flag register in each lane and would change the logic in front of both lanes' ``old_value`` and every write buffer entry, so it is not used.
+
+The new select only adds delay to the paths into ``new_value``, so their hold at FF can only improve. The ECO adds two short paths, from bit 63 of ``old_value`` through the clamp value and from the opcode through the flag. Hold buffers that these need go on those branches, never at the ``new_value`` pins, which the add path shares.
+
+The clamped value is what ``new_value`` holds, so the forwarding half, the chain rate and the hit latency of 8 edges do not change. These costs are estimates, and the ECO is timed again after the change (see `ECO plan`_).
+
 Response unit
 -------------
 
@@ -482,3 +497,76 @@ The models forced or confirmed the rules below. For each rule that a model found
      - `Cache misses and the north port`_
    * - outstanding fill count kept through core resets, since the generation bit alone fails after two resets
      - `Cache misses and the north port`_
+
+ECO plan
+--------
+
+Saturating fetch-add enters the frozen layout as an engineering change. The outline, the pins, the macro placement and every cell outside the changed logic keep their place and connections. No register is added or removed, and only the next-state logic of the registers below changes.
+
+.. list-table::
+   :header-rows: 1
+
+   * - register
+     - instance
+     - bits
+     - change
+   * - ``new_value``
+     - ``u_lane_a``, ``u_lane_b``
+     - 64 each
+     - opcode 10 takes the clamped sum
+   * - ``head_exec``, ``head_post``, ``head_error``
+     - ``u_ingress``
+     - 1 each
+     - opcode 10 is no longer an error
+   * - ``skid_exec``, ``skid_post``, ``skid_error``
+     - ``u_ingress``
+     - 1 each
+     - opcode 10 is no longer an error
+   * - ``head.status``, ``skid.status``
+     - ``u_ingress``
+     - 2 each
+     - an aligned opcode 10 is no longer an error, and a misaligned one gets status 2 in place of 1
+
+That is 138 registers, 128 in the lanes and 10 in the ingress. An equivalence check of the frozen and the patched RTL, each synthesized with the same settings and paired by register name, finds exactly these 138 points different and every other register and port equal. The scoreboard, cache, trigger manager and response unit carry the opcode as data and do not change.
+
+What changes at the ports is the handling of opcode 10. Every other command behaves as in the frozen design.
+
+.. list-table::
+   :header-rows: 1
+
+   * - command with opcode 10
+     - frozen design
+     - after the ECO
+   * - aligned, not posted
+     - rsp0 with status 1 and old value 0, no access, ERRORS counts it
+     - executes: status 0, the old value, the word written, a miss fills from the north port, EXECUTED counts it, a completion is counted if enabled
+   * - aligned, posted
+     - rsp0 with status 1 at once
+     - takes a trigger entry and is released on rsp1 with source 1
+   * - misaligned
+     - status 1
+     - status 2
+   * - response ``opcode`` field
+     - 10 only with status 1
+     - 10 with status 0 on both streams
+
+Reserved opcodes are now 11 to 15. The frozen bench's reserved-opcode cases move to that range in the ECO's bench patch, which adds the cases of opcode 10.
+
+Each lane takes one select for each of the 64 bits, a buffer on each adder output that feeds a select (the frozen adder's FAx1 outputs are weak), about 8 cells for the opcode decode, the overflow flag and the clamp value, and the sum bits that the frozen logic had folded away: 136 cells in lane A and 137 in lane B in the ECO run, with 26 in the ingress. They fit the room for about 200 cells that the floorplan leaves in each lane region, and the free sites within 10 um of each lane's registers hold more than 4,000 such cells.
+
+The fan-in cone of ``new_value`` holds about 1,050 cells in lane A and 1,190 in lane B in the frozen layouts, so the cone cannot be copied whole into that room. The change keeps the adder, the comparators and the result select in place and adds only the flag, the clamp value, their buffers and the last select, which takes the adder's sum net of the frozen netlist. If re-timing the lanes at SS shows the clamp's cost above the loop's slack, the fallback keeps the registers and placement: the last select is merged into a wider cell, and cells on the add path are resized or moved to SLVT in place, within the 25% limit on SLVT cells. Because every new cell feeds only the registers in the table, the frozen netlist is unchanged for every other register, and the patched netlist is checked against the patched RTL for equivalence and timed again at SS and FF.
+
+The ECO's sign-off configuration bounds the size of the change with two figures of its own, so that a change that takes in more logic than planned, or a router that disturbs more wiring than the change needs, fails sign-off.
+
+.. list-table::
+   :header-rows: 1
+
+   * - figure
+     - bounds
+     - derivation
+   * - ``cells_added``
+     - 272 to 400
+     - Each lane needs 64 selects, 64 buffers on the adder's outputs and about 8 cells of decode, flag and clamp value, 136 cells, so the two lanes need at least 272. The ingress decode adds about 30, and timing and hold repair on the changed nets may add buffers. The upper bound allows 100 cells for both, about a third over the lanes' logic.
+   * - ``nets_rerouted``
+     - 540 to 800
+     - Every added cell drives a new net, and about one existing net per added cell gains or loses a pin (the adder's sum bits, the opcode and operand bits that the flag reads, and the register inputs that the select now drives). That is about two nets for each added cell, 540 at the lower cell bound and 800 at the upper.
