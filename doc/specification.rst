Lynden-TAE specification
========================

Lynden-TAE is the triggered atomic executor of a 400G network adapter. It executes 64-bit atomics on host memory words for one network port, so the adapter carries two copies. It is one flat ASAP7 block, top module ``lynden_tae``, with 18 kit SRAM macros and about 50,000 standard cells, clocked at 850 MHz (1.176 ns) at the SS corner (0.63 V, 100 C).

Everything that can be seen at the ports and registers is in the interface specification (Lynden-TAE interface). This page gives the implementation plan: the units, the pipeline, the memories, the clocks and resets, the floorplan and the budgets that follow from them.

Units
-----

Commands enter at the west edge and responses leave at the east edge, and the units are placed in that order.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - ingress
     - ``tae_ingress``
     - 2-entry skid buffer on the command port, checks, split into execute-now, post and error
   * - event unit
     - ``tae_event``
     - 2-entry skid buffer on the event port, feeds the counter unit
   * - trigger manager
     - ``tae_trigger``
     - 512 posted entries in per-counter linked lists, next pointers and free bitmap in flops, release engine
   * - counter unit
     - ``tae_counter``
     - 256 counters with list pointers in two register files, merge buffer, threshold check
   * - hazard scoreboard
     - ``tae_scoreboard``
     - ``SB_DEPTH`` in-flight word addresses, same-word serialization, miss entries, issue to both lanes
   * - cache
     - ``tae_cache``
     - four banks of two ways, tag lookup, per-macro write buffers, victim choice, fill and writeback engine
   * - ALU lane (two)
     - ``tae_lane``
     - 64-bit read-modify-write, forwarding for same-word chains
   * - response unit
     - ``tae_response``
     - two 96-bit response streams with FIFOs, completion increments back to the counter unit
   * - register ring node
     - ``tae_ring``
     - ring protocol, configuration and status registers, crossings to the core
   * - wrappers
     - ``tae_sram_256x128``, ``tae_sram_256x64``, ``tae_regfile_128x64``, ``tae_clock_gate``, ``tae_clock_mux``, ``tae_sync``
     - kit macros, ICG cell, clock select and synchronizers

``SB_DEPTH`` sets the number of in-flight atomics and outstanding misses, not the peak rate. The architecture accepts 16 to 48.

Every signal that passes from one unit to another leaves a flop, because units lie up to 300 um apart. Handshakes between units are valid/ready with the ready driven by a flop, so a receiver offers ready only while it can take whatever may still arrive.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - instances
     - kit macro
     - words x bits
     - contents
   * - descriptors
     - ``desc_sram[0:1]``
     - fakeram_256x128
     - 256 x 128
     - word address, opcode, tag, threshold, completion enable and counter
   * - operands
     - ``oper_sram[0:1]``
     - fakeram_256x128
     - 256 x 128
     - operand, compare value
   * - counters
     - ``ctr_rf[0:1]``
     - fakeregfile_128x64 (1R1W)
     - 128 x 64
     - count (32), head (9), tail (9), list valid, threshold distance (13); even and odd counters
   * - cache tags
     - ``tag_sram[0:3]``
     - fakeram_256x128
     - 256 x 128
     - per set: two ways of valid, pending and tag (35); replacement bit
   * - cache data
     - ``data_sram[0:3][0:1]``
     - fakeram_256x64
     - 256 x 64
     - bank b, way w

Trigger entry i uses row i[7:0] of descriptor and operand bank i[8]. The cache holds 64-bit words with bank ``addr[4:3]``, set ``addr[12:5]`` and tag ``addr[47:13]``. A fill or writeback moves one word.

All macros are single-ported except the register files, and none is written with a mask, so every write replaces a whole row. The next pointers of the trigger lists (512 x 9 bits) and the free bitmap are kept in flops, so a post writes one descriptor row and one operand row, and a release reads one of each.

The kit's fakeram and fakeregfile views are typical-only. Their timing carries a 10% derate, and every figure that rests on them is an estimate. The kit ships no model of fakeregfile_128x64 whose pins match its LEF, so the project has its own, with a read-before-write rule for one row at one edge.

Pipeline and latency
--------------------

A hit without contention, counted in core clock edges from the edge that accepts the command:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - where
   * - 0
     - command captured in the ingress skid buffer
     - west edge
   * - 1
     - decoded, moved to the spine, compared against every scoreboard entry (match vector registered)
     - spine, west half
   * - 2
     - issue: bypass compare against every atomic issued by either lane at the previous edge and by the other lane at this edge, entry allocated; tag row read
     - scoreboard, then tag macro
   * - 3
     - tag compare; the hit way's data macro is read
     - lane, data macro
   * - 4
     - old value registered in the lane
     - lane
   * - 5
     - ALU result registered and queued for the hit way's write buffer; result sent to the response unit
     - lane
   * - 6
     - response moved east
     - spine, east half
   * - 7
     - response register drives the stream
     - east edge

The limit is 9 edges, so two wire or repair stages can still be added without breaking it. The scoreboard's stall is registered, and the producers (ingress and release engine) absorb it in their skid buffers, so no combinational path runs from the scoreboard to a port or to the descriptor reader.

Each atomic reads one tag row and one data macro, and later writes that data macro. Reads always win a macro's port. Each data macro has a small write buffer, whose writes retire at edges with no read and are forwarded to a read of the same row, and the scoreboard stops issuing to a bank whose buffer is full. The eight data macros give four atomics per cycle of port capacity against the two needed, so the peak of two atomics per cycle holds when the incoming and the released atomic of each cycle go to different banks and hit. Lane A carries incoming atomics and lane B released ones and replays after fills, and either lane reaches any bank through a read multiplexer in the lane. Replays have priority over new releases, so misses always drain.

A second atomic to one word waits in the scoreboard until the first has its result, then takes the forwarded value without reading the data macro, and only queues its write. A chain to one word therefore issues every two cycles. An atomic whose word has a fill outstanding is parked in a scoreboard entry behind the miss, and the ingress keeps flowing. The ingress stops only when the scoreboard is full or a response FIFO or the completion queue cannot take another entry. A post that finds the trigger table full never stops it: the post is answered with an error.

A descriptor or operand bank takes one access per edge. Releases have priority, and the free bitmap picks the new entry from the bank that the release engine is not reading where it can, and puts successive entries of one list in alternate banks where it can. When a release empties a list at the same edge as a post appends to it, the posted entry becomes the head.

The counter unit takes one event, two completions and the list updates of one post and one release per edge. A merge buffer of recently updated counters in flops combines updates to one counter, and each register file retires one update per edge. Updates to distinct counters are therefore sustained at two per edge.

The head's threshold lives in the descriptor macro, so checking it costs a read. To keep these reads rare, each counter row also holds a lower bound on the distance from the count to the head's threshold (12 bits) and a flag that says whether the bound is exact. An update whose increment is below the bound only lowers it. An increment that reaches an exact bound makes the head due. One that reaches an inexact bound reads the descriptor and recomputes the bound. A new head always reads its descriptor.

Cache misses and the north port
-------------------------------

A miss parks its atomic in its scoreboard entry, marks the victim way pending in the tag macro, and sends a writeback (if the victim is valid) and then a fill request, each tagged with the entry number and the core's reset generation. Every fill is made for an atomic that writes, so a valid word is always taken as modified and there is no dirty bit. The victim is the way named by the set's replacement bit, unless an atomic in flight still holds that way, in which case the other way is taken or the miss waits. The writeback reads the victim after the last buffered write to it. Fills may return in any order. The host serves requests in the order it receives them, so a fill always sees an earlier writeback of the same word. A second miss to a set whose two ways are both pending waits in its entry.

Tag rows are written only when a miss reserves a way and when its fill completes. Reads win the tag macro's port, so a tag write can wait. Every waiting tag write is forwarded to each lookup of its set, including lookups already issued behind it, and the scoreboard stops issuing to a bank once its tag write has waited four edges, so the write always lands.

Across core resets the cache keeps a count of fill reads that the host has accepted and not yet answered. Only a power-on reset (a core reset during which the ring reset is also low) clears it. After a core reset no new request is sent until that count is zero, and every fill that arrives meanwhile is accepted and dropped. A stale fill can therefore never be taken for a new request, however many resets come in a row.

Clocks, resets and modes
------------------------

``core_clk`` (1.176 ns) drives all logic except the ring node, which runs on ``ring_clk`` (10 ns). The two are asynchronous. Configuration crosses into the core as held data qualified by a synchronized toggle, in a loop that never stops: the ring side loads new held data and inverts its request whenever the synchronized acknowledge equals the request, and the core side captures the held data whenever the synchronized request differs from its acknowledge, then copies it. Status crosses back the same way. A reset of either side alone leaves the toggles unequal or equal, and both cases resume the loop, so neither side needs to know how many transfers came before.

Each domain has its own active-low reset pin. The pin is sampled by a two-flop synchronizer on both edges of the reset, and that registered signal both resets the domain's logic (synchronously) and gates its ready outputs. A reset that falls close to a clock edge therefore reaches every flop of the domain at the same edge, and no ready output changes inside the neighbour's setup window.

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - core_clk 1.176 ns, ring_clk 10 ns
   * - shift
     - 1
     - 1
     - scan_clk 10 ns reaches both domains through ``tae_clock_mux``

Clock gating is used throughout, through ``tae_clock_gate`` on the ICG cell, whose test enable is ``scan_en``. Scan is full: every flop but the synchronizers is scanned, in 16 chains stitched by placement, each ending at a south-edge pin. A chain that passes from the ring tree to the core tree does so through a lockup latch.

Floorplan
---------

The outline is a 2:1 rectangle. The trial die is 312 x 156 um, from an estimate of 8,600 um2 of cells and 17,420 um2 of macros at 54% utilization. The outline is recomputed from the measured area at RTL freeze and then fixed.

The 84 um tall macros fit only one deep in 156 um, so the macros stand in two rows along the north and south edges, and a horizontal spine between them carries the pipeline from west to east. Macros keep the orientations R0 and MY, so their M4 pins stay on track, and each pair is mirrored so that both macros face a shared pin channel of 10 to 12 um.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - north row, west (x about 20 to 111 um)
     - descriptor and operand pairs (desc b facing oper b)
   * - north row, east (x about 165 to 256 um)
     - tag pairs
   * - north gap (x about 111 to 165 um)
     - fill and writeback engine, under the north pins
   * - south row, east (x about 135 to 310 um)
     - four data pairs, one per bank, way 0 facing way 1
   * - south-west
     - counter register files, counter unit, ring node, clock and reset entry
   * - west end
     - ingress, event unit, trigger release engine
   * - spine centre
     - scoreboard
   * - spine east, between tags and data
     - both ALU lanes and the bank read multiplexers
   * - north-east corner
     - response unit, east pins above the data row

Macros keep a 2 um halo. The ALU lane region leaves room for about 200 cells of ECO logic per lane. Every port has a buffer next to its pin, and every port register sits within 20 um of its pin.

Power and clock structure
-------------------------

Rails are on M1 and M2. Straps run on M5 and M6 over the logic and on M5 over the macros, whose supplies are M4 stripes, with a mesh of M8 and M9 over the whole block. M8 and M9 carry power only, and signals route on M1 to M7. The block's supply pins are the M9 straps.

The IR limit is 3% per rail at 0.7 V (21 mV), with the macro powers below added to the workload's power. The estimate is 55 mW for the macros and under 100 mW for the logic, about 220 mA, so a mesh over the whole block holds the drop well under the limit.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - power
   * - fakeram_256x64
     - 8
     - 2.5 mW each
   * - fakeram_256x128
     - 8
     - 4 mW each
   * - fakeregfile_128x64
     - 2
     - 1.5 mW each

``core_clk`` enters at the south edge just west of the data row (x about 125 um). A trunk runs north into the spine and branches west and east, and the tree builder balances below it. SRAM clock pins are hung on the register tree. Port registers on all four edges must lie within 59 ps (5% of the period) of the mean clock arrival. The insertion delay is planned at 300 ps or less at SS.

Timing budget
-------------

At SS the period is 1,176 ps. Setup uncertainty (35 ps) and the 5% late derate leave about 1,080 ps of logic and wire per stage. A macro read costs 240 ps (218 ps and the 10% derate).

Port budgets count from the mean clock arrival at the registers, so insertion delay is not charged to them. After the 35 ps uncertainty they leave 611 ps inside the block at the west edge, 551 ps at the east edge and 501 ps at the north edge, before the derate, so port registers sit at their pins.

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty in, must come within 5% of the period (59 ps) before the first routing, and long paths are fixed in the RTL. Hold is checked at FF with 10 ps uncertainty. LVT cells are free, and SLVT cells are held to 25% of all cells.
