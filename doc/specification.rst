Lynden-TAE specification
========================

Lynden-TAE is the triggered atomic executor of a 400G network adapter. It executes 64-bit atomics on host memory words for one network port, so the adapter carries two copies. It is one flat ASAP7 block, top module ``lynden_tae``, with 18 kit SRAM macros and about 100,000 standard cells (96,789 at the first synthesis, against the plan's estimate of 50,000), clocked at 850 MHz (1.176 ns) at the SS corner (0.63 V, 100 C).

Everything that can be seen at the ports and registers is in the interface specification (Lynden-TAE interface). This page describes the implementation as built: the units, the pipeline, the memories, the clocks and resets, the floorplan and the budgets that follow from them.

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
     - head register and skid register on the command port, checks, split into execute-now, post and error
   * - event unit
     - ``tae_event``
     - 2-entry skid buffer on the event port, feeds the counter unit
   * - trigger manager
     - ``tae_trigger``
     - 512 posted entries, next pointers and free bitmap in flops, descriptor and operand banks, walker and release queue
   * - counter unit
     - ``tae_counter``, ``tae_counter_bank``
     - 256 counters with list head and tail in two register files, merge buffers, threshold distance, walk slots
   * - hazard scoreboard
     - ``tae_scoreboard``
     - ``SB_DEPTH`` in-flight word addresses, same-word ordering, miss and replay entries, issue to both lanes
   * - cache
     - ``tae_cache``
     - four banks of two ways, tag lookup and tag write queues, per-macro write buffers, victim choice, miss queue, fill and writeback engine
   * - ALU lane (two)
     - ``tae_lane``
     - 64-bit read-modify-write, forwarding for same-word chains
   * - response unit
     - ``tae_response``
     - two 96-bit response streams with FIFOs, error queue, completion increments back to the counter unit
   * - register ring node
     - ``tae_ring``
     - ring protocol, configuration and status registers, crossings to the core
   * - wrappers
     - ``tae_sram_256x128``, ``tae_sram_256x64``, ``tae_regfile_128x64``, ``tae_clock_gate``, ``tae_clock_mux``, ``tae_sync``, ``tae_reset_sync``
     - kit macros, ICG cell, clock select and synchronizers

``SB_DEPTH`` sets the number of in-flight atomics and outstanding misses, not the peak rate. The architecture accepts 16 to 48, and the block is built with 16.

Every signal that passes from one unit to another leaves a flop, because units lie up to 300 um apart. Handshakes between units are valid/ready with the ready driven by a flop, so a receiver offers ready only while it can take whatever may still arrive.

The block synthesizes to 101,790 cells, twice the requirements' estimate of 50,000. The estimate did not count three parts that the function needs: the 512 next pointers and the free bitmap of the trigger lists, kept in flops with their 512-way reads (about 27,000 cells), the counter unit's merge buffers (about 17,000) and the cache's write buffer for each data macro (about 22,000). The specification's limits therefore give 100,000 cells as the planned size, and the size check allows 1.5 times that. Nothing is padded or cut to approach the estimate (runs, record "First synthesis and the scoreboard depth").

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
     - count (32), head (9), tail (9), list valid, distance bound (12), exact flag
   * - cache tags
     - ``tag_sram[0:3]``
     - fakeram_256x128
     - 256 x 128
     - per set, two ways of valid, pending and tag (35), and the victim bit
   * - cache data
     - ``data_sram[0:3][0:1]``
     - fakeram_256x64
     - 256 x 64
     - bank b, way w

Trigger entry i uses row i[7:0] of descriptor and operand bank i[8]. Counter c uses row c[7:1] of register file c[0]. The cache holds 64-bit words with bank ``addr[4:3]``, set ``addr[12:5]`` and tag ``addr[47:13]``. A fill or writeback moves one word.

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
     - command captured in the ingress head register
     - west edge
   * - 1
     - taken into a lane A input slot and matched against the youngest scoreboard entry of its word
     - scoreboard, spine centre
   * - 2
     - issue register loaded and entry allocated
     - scoreboard
   * - 3
     - tag row read
     - tag macro
   * - 4
     - tag compare and outcome registered, hit way's data macro read
     - cache, data macro
   * - 5
     - old value registered in the lane as the result
     - lane
   * - 6
     - result enters the stream FIFO, its completion goes to the counter unit, new value registered in the lane
     - response unit, lane
   * - 7
     - response register loaded and driving rsp0, new value enters the hit way's write buffer
     - east edge, cache
   * - 8
     - response taken by the adapter
     - east edge

The hit latency is therefore exactly 8 edges, counted between the two handshakes as the interface states (Lynden-TAE interface, section "Sustained rates and latency"). The specification's limit is 9, so one wire or repair stage can still be added. A released atomic enters at edge 1 through lane B's input slots and leaves on rsp1.

Each atomic reads one tag row and one data macro, and later writes that data macro through its write buffer. The eight data macros give four atomics per cycle of port capacity against the two needed, so the peak of two atomics per cycle holds when the incoming and the released atomic of each cycle go to different banks and hit. Lane A carries incoming atomics, and lane B carries released ones and replays. Either lane reaches any bank through a read multiplexer in the lane.

A chain of atomics to one word issues every two cycles, as `Scoreboard`_ describes. An atomic whose word has a fill outstanding is parked in a scoreboard entry behind the miss, and the ingress keeps flowing. The ingress stops only when the channel that its head command needs is full, which is lane A's input slots, the post path (see `Trigger manager and counter unit`_) or the error queue. A post that finds the trigger table full is answered with an error and never waits for a free entry.

Scoreboard
----------

Lane A allocates the even entries and lane B the odd ones, so each entry is written from one lane only and each lane parks at most ``SB_DEPTH``/2 atomics. Each lane has two input slots, and its ready (``exec_ready``, ``rel_ready``) is registered high when at most one slot is full after the edge. The ingress and the release queue absorb a low ready, so no combinational path runs from the scoreboard to a port or to the descriptor reader. An entry is freed when its hit is reported, three edges after issue.

An atomic is matched against the entries when it enters an input slot. The youngest entry of each word carries a tail bit, and the new atomic takes that entry as its predecessor, so it always follows the youngest atomic of its word. An entry allocated at the previous edge by either lane, the atomic's own lane included, is folded in through a registered fresh flag. When both lanes bring the same word at one edge, lane A's atomic goes first, and lane B's waits one edge and then follows it.

Each bank takes one issue per edge. Lane A wins a bank conflict, but after lane B has lost one, lane A holds for one edge so that lane B cannot starve. How an atomic issues depends on its predecessor:

.. list-table::
   :header-rows: 1

   * - predecessor
     - the atomic
   * - none
     - issues as a lookup
   * - issued at the previous edge
     - waits one edge
   * - issued two edges earlier
     - issues as a chain, skips the data read and takes the predecessor's new-value register from either lane
   * - issued three or more edges earlier
     - issues as a lookup, and its data read is forwarded from the write buffer
   * - parked
     - parks in a new entry behind it

A dependent atomic may issue before its predecessor's lookup result is known. The cache keeps the latest lookup result of each entry, and a dependent whose predecessor did not hit parks.

The cache reports one outcome per lookup, two edges after issue.

.. list-table::
   :header-rows: 1

   * - code
     - cause
     - the entry then
   * - HIT
     - the word is valid in a way, or a replay finds its own filled way
     - executes and is freed
   * - MISS
     - a way was reserved for the word
     - waits for its fill and replays
   * - WAIT
     - both ways are pending, or the miss queue is full
     - waits for a wake pulse (a fill completes or the miss queue pops) and replays
   * - RETRY
     - the word is pending for another miss, or the victim is held by an atomic in flight
     - replays
   * - PARK
     - a dependent atomic whose predecessor did not hit or whose word is not valid
     - waits until its predecessor issues again or is freed, and replays

Replays share one replay slot, loaded round robin from the entries that are ready to replay. They issue on lane B ahead of new releases, so misses always drain, and a release issues at an edge at which the replay cannot.

Cache
-----

Each tag row holds both ways of a set:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 36
     - way 0 valid
   * - 35
     - way 0 pending
   * - 34:0
     - way 0 tag
   * - 73
     - way 1 valid
   * - 72
     - way 1 pending
   * - 71:37
     - way 1 tag
   * - 74
     - victim way (replacement bit)
   * - 127:75
     - zero

After a core reset the cache walks the 256 rows of all four tag macros in parallel. Each row is written with valid, pending and tag zero and the victim bit equal to bit 0 of the set, so the words of consecutive sets take alternate ways and share the load of a bank's two data macros.

A miss that reserves a way writes pending 1, valid 0 and the new tag into it, and points the victim bit at the other way. The fill is completed by the replayed atomic's own lookup, which finds its way pending with its tag and writes valid 1 and pending 0. Tag rows are written at no other time.

Reads win a tag macro's port, so a tag write can wait. A tag write is held for one edge in a stage register and then enters a four-entry queue per bank, which merges writes to the same set. A lookup takes its row from the staged write of its set if there is one, else from the queue, else from the macro. A new tag write is built from that merged row. A queued write lands at an edge with no tag read of its bank.

The victim is the way named by the victim bit, unless that way is pending or held, and then the other way. A hit holds its way from its tag compare until its result has entered the write buffer. When neither way can be taken, the lookup gives RETRY if a way is held and WAIT otherwise.

Each data macro has a write buffer of four entries, which merges writes to the same row. A lookup whose row is buffered, or is being pushed at that edge, takes the newest value from the buffer and skips the macro read. A data macro's port serves a lane read first. The writeback read comes next, but only when no write to its row waits and at most one write waits in all. Otherwise the oldest buffered write retires.

The stop of a bank is registered. A bank stops taking issues when its write buffer could overflow with the results already in the pipeline, when its tag queue is near full, or when its head tag write, its writeback read or its fill push has waited four edges. Every waiting write therefore lands.

Cache misses and the north port
-------------------------------

A miss parks its atomic in its scoreboard entry and marks the victim way pending. The reservation is registered for one edge and then enters a four-entry miss queue, in lookup order and lane A first within one edge. Lane A may reserve while at most three places are in use and lane B while at most two, so two reservations at one edge still fit. The MISSES register counts reservations, which equal fill reads.

The north engine serves the miss queue serially, one miss at a time. For a valid victim it reads the victim way by the port rules above and sends the writeback, and then it sends the fill read. Requests therefore leave in the order in which the misses reserved their ways, each miss with its writeback before its fill read. Every fill is made for an atomic that writes, so a valid word is always taken as modified and there is no dirty bit. A miss takes about 4 to 6 edges with the host ready.

Fills enter a two-entry queue and then a stage register, and ``north_fill_ready`` is registered high while at most one fill is queued after the edge. The staged fill is pushed into its way's write buffer at an edge at which that buffer is empty and no result is pushed, and its scoreboard entry is then released for the replay.

Across core resets the cache keeps a 7-bit count of fill reads that the host has accepted and not yet answered. Only a power-on reset (a core reset during which the ring reset is also low) clears it. After a core reset no new request is sent until that count is zero. A fill is kept only if the old fills have drained and its id bit 6 equals the generation, and every other fill is accepted and dropped. A stale fill can therefore never be taken for a new request, however many resets come in a row. The generation inverts at the first edge of each core reset and is cleared by a power-on reset.

Trigger manager and counter unit
--------------------------------

The counter unit owns the count, list head, tail and list-valid bit of every counter. The trigger manager owns the next pointers, the free bitmap and the descriptor and operand banks.

When a counter's head may be due, the counter unit dispatches it to the walker in one of four walk slots, alternating between the register files, and streams that counter's live count to the slot until the walk is done. The walker reads the head's descriptor and operand rows, compares the threshold with the live count, and releases every due head of the list in order, one per edge, into a release queue of four that feeds lane B. When a head is known to be due and its successor lies in the other bank, both are read at one edge. The walk stops at the first head that is not due or at the end of the list, and reports the new head and its threshold, or an empty list.

A post can race with a release of its counter's last entry. When a walk reports the list empty, the counter unit checks the tail. If the tail is the released entry, the list becomes empty, and a post at that edge becomes the head. Otherwise the tail was appended while the walk ran, so it becomes the new head. A link to an entry that has already been released is dropped.

Each register file has a merge buffer of seven full rows in flops, so fourteen in all. Updates to a row in the buffer are applied in flops. A row stays in the buffer until a new row needs its entry, and it is written back at the edge at which the new row is read, so each file reads one row and writes back one per edge. The victim is a row that no update, walk or dispatch uses at that edge. Rows without a visit waiting go first, and among them rows that have not been hit since they were read, so a row read for a single event leaves before a row that keeps taking completions. Walks hold at most four rows of a file, one per walk slot, which leaves three for an event and two completions. A row evicted while its head still needs a visit is marked in a 128-bit pending vector of its file and is brought back later. Completions commute, so they may be applied out of arrival order.

The buffer size follows from the event traffic. A row read for an event stays six edges (the read, the edge that sets its visit, three edges of walk and the edge that applies the walk's result), and events to new counters alternate between the files, so events take three rows of each file and leave four for counters that take completions.

The completion queue holds 8, and ``cpl_stop`` rises when more than 4 completions are queued after an edge. The stop and the response unit's completions are both registered, so up to 2 more completions arrive at each of the two following edges. While ``cpl_stop`` is high, a completion that misses the buffer takes the register file read ahead of the event, because stopped completions hold back both response streams and with them the releases that end walks.

The head's threshold lives in the descriptor macro, so checking it costs a read. To keep these reads rare, each counter row holds a 12-bit lower bound on the distance from the count to the head's threshold and a flag that says whether the bound is exact. The bound is the threshold minus the count when that is below 4096, and it is then exact. Otherwise it is 4095 and inexact. An increment below the bound only lowers it. One that reaches it makes the walker read the head and compare it with the live count, and if the head is not due, the bound is recomputed. A walk reports its new head's threshold, and a post to an empty list brings its own, so neither needs another read.

A post waits in the trigger manager's skid buffer when:

- the walker reads the post's bank at that edge and the other bank is read too or has no free entry,
- the counter unit has not yet taken the previous post's append,
- no free entry is ready, because an entry freed by a release reaches its bank's next-free register one edge later,
- the table is full and the table-full answer register still holds the previous answer.

A post is rejected when the entry count reads 512. An entry freed at edge k can be reused from edge k + 2. If only one bank has a free entry, the post takes it. Otherwise the post avoids the bank that the walker may read next, and failing that takes the bank opposite the last post to the same counter, so successive entries of a list alternate between banks.

With the counter's row in the merge buffer, an exact bound and the walker idle, a released atomic enters lane B's input slots at the sixth edge after its event is accepted at the event port. A row that must first be read from the register file adds two edges. A post to an empty list whose threshold is already met is released about 8 edges after the command is accepted. One list drains at one release per cycle (512 releases in 512 cycles at one event per edge), and releases spread over 256 lists run at 1.0 per cycle when each event makes one head due. Other arrangements run slower, and no rate is given for them.

While the release enable of CONTROL is clear, the walker reads no new rows. A read already issued still releases its due entries.

After a core reset both register files are cleared in parallel in 128 edges. The trigger manager is ready once each bank has picked its first free entry.

Response unit
-------------

A result that the lanes register at edge k enters its stream FIFO at k + 1 and is valid at the port at k + 2 at best. The extra edge lets its completion reach the counter unit before the response appears. A FIFO takes up to two results per edge, because a replay of an incoming atomic on lane B also goes to rsp0.

Each stream has a FIFO of 24 entries ahead of its output register. Its stop to the scoreboard is high when the FIFO holds more than 10 entries after an edge, which leaves room for the 2 results that can arrive at the next edge and the 12 that the pipeline may still deliver. The stop has no hysteresis.

The FIFO clears its slots in order, and a slot reaches the output register only after its completion has gone out. Completion lane 0 carries the completions of stream 0 and lane 1 those of stream 1, at most one per edge each. The completion enable of CONTROL is sampled when a result arrives. EXECUTED counts results when they arrive, and ERRORS counts errors when the error queue takes them.

Errors wait in a queue of four entries shared by the ingress error channel and the table-full channel. When results and errors both wait for rsp0, they take turns.

Register ring node
------------------

The ring node meets the limits of the interface (Lynden-TAE interface, section "Register ring") with these figures as built.

.. list-table::
   :header-rows: 1

   * - event
     - timing as built
   * - read value captured
     - at the edge that takes byte 1, so the four data bytes come from one snapshot
   * - CONTROL reaches the core
     - about 4 ``ring_clk`` edges after the write, at most 6 measured
   * - status copy age
     - at most 5 ``ring_clk`` edges
   * - first configuration after a core reset
     - within about 4 ``ring_clk`` edges after the core leaves reset

Configuration crosses into the core, and status back to the ring node, as held data qualified by a synchronized toggle, in a loop that never stops. The sender loads new held data and inverts its request whenever the synchronized acknowledge equals the request. The receiver takes the held data whenever the synchronized request differs from its acknowledge, which then follows the request. Four rules keep the loop turning across resets:

- The sender's own reset leaves its request toggle and the held data in place, so a copy already on its way is still taken whole, and the acknowledge that comes back after the reset still means that the receiver has taken the copy. Only a power-on reset clears the request (for the configuration sender, every ring reset).
- The sender reloads held data only when the acknowledge has come back, never during its reset.
- The acknowledge follows the synchronized request even while the receiver is in reset, and is never reset.
- The receiver takes the data only while it is out of reset.

A reset of either side alone therefore leaves the toggles equal or unequal, both cases resume the loop, and neither side needs to know how many transfers came before.

During a core reset the status sender stops, so the ring node keeps its last copy, the old generation bit included. The node sees the core reset through a synchronizer and holds STATUS bit 24 at one until a copy from the restarted core arrives with initializing clear. The core stretches the reset by 16 ``core_clk`` edges before it crosses, so that the shortest legal core reset (four edges, 4.7 ns) still spans two ``ring_clk`` edges. A ring reset returns the copy to its reset value until the next copy arrives.

Clocks, resets and modes
------------------------

``core_clk`` (1.176 ns) drives all logic except the ring node, which runs on ``ring_clk`` (10 ns). The two are asynchronous, and configuration and status cross between them as `Register ring node`_ describes.

Each domain has its own active-low reset pin. The pin is sampled by a two-flop synchronizer on both edges of the reset, and that registered signal both resets the domain's logic (synchronously) and gates its ready outputs. A reset that falls close to a clock edge therefore reaches every flop of the domain at the same edge, and no ready output changes inside the neighbour's setup window.

A power-on reset is the one exception. Flops power up in any state, so until the synchronized core reset acts, two or three edges later, a valid or ready flop could offer a transfer. While both reset pins are low, a third synchronizer, ``tae_reset_sync``, is cleared at once through its flops' asynchronous clear, and its output closes the core's six handshake outputs (``cmd_ready``, ``event_ready``, ``north_fill_ready``, ``north_req_valid``, ``rsp0_valid``, ``rsp1_valid``) and hides ``north_req_ready`` from the cache, so the count of outstanding fill reads sees only the transfers that the host sees. It releases two ``core_clk`` edges after either pin rises, while the synchronized core reset still holds the ports closed. A core or ring reset alone never reaches that clear, so the rule above holds for them. Its flops, like the other synchronizers', stay off the scan chains.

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

The outline is a 2:1 rectangle of 379.08 x 189.54 um, fixed at the RTL freeze. It was derived from the first routed layout (runs, record "First full pass"), whose netlist differs from the frozen RTL only in the threshold voltage of the two clock mux cells:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after clock tree, repair and routing
     - 20,424 um2
   * - tap cells
     - 288 um2
   * - macros (8 fakeram_256x128, 8 fakeram_256x64, 2 fakeregfile_128x64)
     - 17,416 um2
   * - total
     - 38,128 um2
   * - core area at 54% utilization
     - 70,606 um2

The core lies 1.08 um (four rows) inside the die on every side, so a die of height H needs (2H - 2.16)(H - 2.16) = 70,606 um2, which gives H = 189.51 um. Rounded up to whole rows of 0.27 um and sites of 0.054 um, the die is 379.08 x 189.54 um (71,851 um2), the core 376.92 x 187.38 um (70,627 um2), and the measured area fills 54.0% of it. Fillers and decap cells are not counted. The plan's trial die was 312 x 156 um, from an estimate of 8,600 um2 of cells, half of what was built.

The 84 um tall macros fit only one deep in 189.5 um, so the macros stand in two rows along the north and south edges, and a horizontal spine between them carries the pipeline from west to east. Macros keep the orientations R0 and MY, so their M4 pins stay on track, and each pair is mirrored so that both macros face a shared pin channel of 10 to 12 um.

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
     - ingress, event unit, trigger walker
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

As built, the core clock pin sits at x = 192.1 um on the south edge, beside the other clock, reset and scan pins, and drives one small SLVT buffer. The core clock mux, one SLVT AO22 cell, is placed at the centroid of the core tree's sinks in the spine (about 198, 74 um), so the trunk runs north from the pin to the mux and the tree grows outward from there. The ring clock's mux stays just inside the south edge between its pins. The tree uses only the fast-output SLVT buffers (BUFx6f, BUFx12f and BUFx16f), and every clock gate is made SLVT after the tree is built, because an RVT gate took 46 ps on the latest path. The tree reaches 27,010 registers and the 18 macro clock pins, each macro pin on a leaf buffer of the register tree. On the closure layout the insertion delay at SS is 257.6 to 296.8 ps, skew 39.2 ps, and the port registers lie within -13.3 and +12.0 ps of their mean arrival (runs, record "Closure of the frozen design"). The release 1.1 layout bounds the tree builder's skew to 30 ps, since with the spare cells in place a bound of 40 ps took the routed insertion delay to 312 ps. There the insertion delay at SS is 251.4 to 297.5 ps, skew 46.1 ps, and the port registers lie within -15.5 and +15.3 ps of their mean arrival (runs, record "Release 1.1"). In shift mode scan_clk drives the ring and core trees through both muxes, so the paths between the trees become hold paths there, and the flow repairs them in a stage of its own.

Timing budget
-------------

At SS the period is 1,176 ps. Setup uncertainty (35 ps) and the 5% late derate leave about 1,080 ps of logic and wire per stage. A macro read costs 240 ps (218 ps and the 10% derate).

Port budgets count from the mean clock arrival at the registers, so insertion delay is not charged to them. After the 35 ps uncertainty they leave 611 ps inside the block at the west edge, 551 ps at the east edge and 501 ps at the north edge, before the derate, so port registers sit at their pins.

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty in, must come within 5% of the period (59 ps) before the first routing, and long paths are fixed in the RTL. Hold is checked at FF with 10 ps uncertainty. LVT cells are free, and SLVT cells are held to 25% of all cells.

Scan chain order
----------------

The chains are stitched after the first global placement, where CI's floorplan check sees them: the flops are shared out west to east in strips of equal count, and each chain snakes up and down its strip. That order follows position alone, so neighbours on a chain often hang on different clock leaves, and at FF a scan hop whose capture leaf is clocked later than its launch leaf needs hold delay. Release 1.0 carried about 10,600 hold buffers that drove a scan input directly.

After the clock tree, stage ``10_scan_order`` reorders each chain within its own flops and pins, before any hold repair. A chain keeps its scan_in and scan_out pins, its length (1,702 or 1,703 flops) and its runs of one clock domain and edge, so the lockup latches stay where the chain passes from the ring tree to the core tree. Within a run the chain visits the clock leaves one at a time, and within a leaf the flops by nearness. From the point where the chain stands, the next leaf is the nearest one, where a leaf clocked later than the last costs 2 um of hop length for each picosecond of lateness. The port buffers of scan_in and scan_out stay at the chain's ends. Buffers and inverter pairs that repair had put on the old hops stay where they still drive a functional load, since they may share a flop's output with its logic, and are removed where they drive nothing.

The stage writes a second chain report, ``scan_chains_ordered.rpt``, in the format of the first. The scan shift simulation of the routed and ECO netlists reads it. Its self-test stays on the placed netlist with the placement's report. CI runs the floorplan check's chain trace on the reordered database too, and proves that database's netlist equal to the RTL, since the reorder rewires every scan input and removes buffers.

Hold margins
------------

Each repair aims at a margin above the 10 ps uncertainty, on the wire model of its stage: estimated wires after the tree (``10_scan_order`` and ``10_shift_hold``), global routes (``11_route``), and extracted routed wires (the routed repair and ``11_shift_eco``, and the ECO's stages). The margins come from the flow's own hold at FF against sign-off's on one routed layout, endpoint by endpoint. ``make hold-compare`` times the routed database on each wire model with one corner loaded, as sign-off does, and compares every endpoint with sign-off's figure for it. Endpoints are classed as data pins, macro inputs and output ports, and scan inputs by the length of the hop from the launching flop or pin (under 5 um, 5 to 20, 20 to 50, over 50). The margins below were derived on release 1.0's routed layout against a sign-off slack run of it, in both modes. A difference is the amount by which the flow reads hold better than sign-off, over the endpoints whose sign-off slack is under 30 ps.

.. list-table::
   :header-rows: 1

   * - wire model
     - worst class
     - its median
     - its 99th percentile
     - largest, any class, either mode
     - margin
   * - estimated, after the tree
     - macro inputs (487 ends)
     - 7.8 ps
     - 30.7 ps
     - 43.2 ps
     - 8 ps
   * - global routes
     - macro inputs (487 ends)
     - 5.9 ps
     - 21.6 ps
     - 30.2 ps
     - 6 ps
   * - extracted, routed
     - data pins (2,448 and 1,999 ends)
     - 1.2 ps
     - 5.7 ps
     - 6.9 ps
     - 7 ps

The worst class is the one with the largest 99th percentile among the classes with at least 50 such endpoints. Both modes give the same worst class at each stage, and the table gives the larger figure of the two. A stage on estimated wires is followed by others, so its margin aims each endpoint at where it is likely to land: the median of the worst class. A margin of 26 ps at the tree stage, near that class's 99th percentile, put 17,683 hold buffers into that stage alone in a trial. The routed repairs are the last, so their margin covers the largest difference of any class in either mode. The six scan hops from the scan_in pins in shift mode read up to 43 ps better on estimated wires, too few to set a margin; the routed repair covers them. Long scan hops, which read up to 8 ps better on routed wires in release 1.0 and were repaired to 3 ps there, are covered by the routed margin of 7 ps, which the ECO's repairs use too.

Where a delay is needed, the repair uses the kit's hold cells (HB1xp67 to HB4xp67). They fall under the weak-size pattern of the dont-use list, which synthesis shares, so the layout frees them for its hold repairs alone and the synthesized netlist does not change. Scan inputs keep their hold check in both modes.

Spare cells
-----------

The base layout carries spare gates, so that a later change can be made in the metal layers alone. Each cluster is one tie cell and eight gates, all LVT, the smallest sizes outside the dont-use list:

.. list-table::
   :header-rows: 1

   * - role
     - cell
     - use
   * - ``inv``, ``buf``
     - INVx2, BUFx2
     - polarity and drive
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - any small function
   * - ``aoi22``, ``oai22``, ``ao22``
     - AOI22x1, OAI22x1, AO22x1
     - and-or terms and two-way selects, as the lanes' result selects use
   * - ``xor2``
     - XOR2x1
     - compares and adder bits, as the overflow flag of the 1.0 change uses
   * - ``tie``
     - TIELOx1
     - holds every input of the cluster's gates low

LVT is free under the threshold-voltage limit, and most changes are expected in the lanes' loop, where SLVT cells would count against the 25% share. The mix has no flop. A spare flop used by a change would lie outside full scan unless the chains were stitched again, and it would need a branch of the clock tree; the 1.0 change added no register.

The budget follows the block's change history. The one change so far, the saturating fetch-add of release 1.0, added 306 cells in the lanes and the ingress decode. The base is meant to take two more changes of that size in metal alone, so the groups where changes are likely hold at least 2 x 306 = 612 gates. Each lane holds 192 gates, more than the 150 or so cells that the 1.0 change put into each lane, and the scoreboard, the ingress decode and the response unit hold 96, 80 and 64. An even spread of one cluster on each point of a 36 um grid outside the macros and their halos adds 256 gates for fixes elsewhere, which the history does not place. The budget is not derived from the utilization.

.. list-table::
   :header-rows: 1

   * - group
     - clusters
     - gates
     - placed around
   * - ``lane_a``, ``lane_b``
     - 24 each
     - 192 each
     - the centroid of each lane's registers, beside the data macros
   * - ``scoreboard``
     - 12
     - 96
     - the scoreboard's registers in the spine centre
   * - ``ingress``
     - 10
     - 80
     - the ingress registers at the west end
   * - ``response``
     - 8
     - 64
     - the response unit's registers in the north-east corner
   * - ``spread``
     - 32
     - 256
     - a 36 um grid over the standard-cell area
   * - all
     - 110
     - 880
     - 104.2 um2 with the 110 tie cells, 0.15 points of the core

Stage ``8_spares`` inserts them after the stitch on the first global placement, so no spare is on a chain. A group's clusters take the free points of a grid (6 um by 2.16 um) nearest the centroid of the unit's registers. The stage legalizes them, fixes them in place and marks them and their tie nets dont_touch, so no repair, legalization or ECO moves or removes one, and the timing-driven placement places the other cells around them. A gate's output has no net. The names follow ``spare_GROUP_NN_ROLE`` (for example ``spare_lane_a_07_xor2``), the tie cell is ``spare_GROUP_NN_tie`` and its net ``spare_GROUP_NN_low``, so an ECO script finds the cells by group and role. ``make spare-census`` lists the spares of a placed or routed layout by type and group and fails on a layout without them, on an incomplete cluster, on an input off its tie net, on an output that drives anything and on a spare that is not fixed.

Utilization after release 1.0
-----------------------------

The 54% target set the outline at the RTL freeze, and the die-area goal holds it (see `Floorplan`_), so a later layout reports its utilization against the same core. Release 1.1 recovers most of the hold buffers and adds the spare cells, so its routed figure falls below 54%. The figure was predicted before the build:

.. list-table::
   :header-rows: 1

   * - quantity
     - area
     - utilization
   * - release 1.0, routed (cells and macros, taps aside)
     - 38,225 um2
     - 54.1%
   * - less the planned recovery, about 16,000 of the 17,916 hold buffers (1,436 um2 in all)
     - -1,284 um2
     - -1.8 points
   * - plus the spare cells
     - +104 um2
     - +0.15 points
   * - prediction, routed
     - 37,047 um2
     - 52.5%

The own check holds the routed layout between a floor and a ceiling. Above 55% the layout has outgrown the outline. The floor is 51.6%: had every hold buffer gone, the figure would be 52.2%, and the routed layouts on this outline have spread over 0.6 points between runs. Below it the layout has lost cells. The placed design, which has the spares but no tree, hold buffers or routed repair yet, is held to the same bounds less 1.0 point, the growth that the prediction leaves between release 1.0's placed figure with the spares (51.5%) and the routed one.

Opcode 11 in the metal layers
-----------------------------

Release 1.2 turns opcode 11 into compare-and-swap-if-not-equal and makes the ID register read 0x7AE0_0101. It is a third level, ``lynden_tae-eco2``, built on the ECO level's routed layout with the spare cells alone, so every cell keeps its master, place and orientation and only the wiring changes. The RTL, model, bench and interface changes are patches in ``eco2/``, which ``make eco2-source`` applies to a copy of the ECO's patched sources under ``build/eco2/source``. The base and ECO levels do not change.

Registers that change
~~~~~~~~~~~~~~~~~~~~~

The ECO's synthesized netlist and the resynthesized twice-patched RTL, compared register by register (``make eco2-compare``), differ at 139 registers and nowhere else:

.. list-table::
   :header-rows: 1

   * - registers
     - instance
     - change
   * - ``new_value``, 64 bits each
     - ``u_lane_a``, ``u_lane_b``
     - opcode 11 takes the operand on an unequal word
   * - ``head``, ``skid`` (status, 2 bits each), ``head_exec``, ``head_post``, ``head_error``, ``skid_exec``, ``skid_post``, ``skid_error``
     - ``u_ingress``
     - opcode 11 is no longer reserved
   * - ``read_value[0]``
     - ``u_ring``
     - register 0 reads 1 in bit 0

The patch is derived on the ECO's routed netlist. In each lane the result select is reached from the opcode and the CAS equality through four control nets, and the patch rewires only their loads in the select. For opcode 11 it gives each control pin the value that it has for opcode 9 with the opposite outcome of the compare, so the 64 per-bit selects need no change. A bit-parallel simulation of both lanes' ``new_value`` cones over random and near-equal words for all 16 opcodes locates the control pins whose value differs between the two cases (five pins in lane A, seven in lane B), and shows the patched cones giving the new function on every bit.

Reused nets
~~~~~~~~~~~

``make eco2-net-proofs`` proves each net that the patch reads or cuts equal to the RTL signal below, from the lane's execute stage (``opcode``, ``compare``) and ``old_value``, the command port or the ring node, and ``make eco2-net-proofs-selftest`` shows each proof failing against the signal's complement. In the table, ``eq`` stands for ``old_value == compare`` and ``take`` for ``(opcode == 8) | (opcode == 9 & eq)``.

.. list-table::
   :header-rows: 1

   * - nets
     - unit
     - RTL signal
   * - ``_005146_``, ``_005147_``, ``_005149_``; ``_032175_``, ``_031452_``
     - lane A
     - ``~opcode[0]``, ``~opcode[1]``, ``~opcode[3]``; ``opcode[2]``, ``opcode[1]``
   * - ``_004924_``, ``_004925_``, ``_004927_``; ``_032159_``, ``_031438_``
     - lane B
     - ``~opcode[0]``, ``~opcode[1]``, ``~opcode[3]``; ``opcode[2]``, ``opcode[1]``
   * - ``_071677_`` (lane A), ``_064966_`` (lane B)
     - lanes
     - ``~opcode[0] | eq``
   * - ``_078491_``, ``_078490_`` (lane A); ``_072099_``, ``_072100_`` (lane B)
     - lanes
     - ``take``, ``~take``
   * - ``_072097_``
     - lane B
     - ``~(opcode[3] & opcode[0] & ~eq)``
   * - ``eco_net_2``; ``net1423``
     - ingress
     - ``cmd_data[3] & (cmd_data[2] | cmd_data[1] & cmd_data[0])``; ``cmd_data[0]``
   * - ``_034328_``; ``_034298_``
     - ring
     - ``ring_in_data != 0``; ``~(ring_in_data == 1 & control[0] | ring_in_data == 3 & status_copy[104] | ring_in_data == 4 & status_copy[64])``

The patch
~~~~~~~~~

``eco2/metal_patch.txt`` holds the patch as gates by role, and ``flow/eco2_spares.py`` maps each gate onto the nearest free spare of its role to the drivers of its inputs and the loads of its output. In the list below, ``is11`` stands for ``opcode == 11``.

- Decode in each lane: ``is11`` from two NOR2 gates, a NAND2 and an inverter on the opcode register's outputs. The slew of every net that the decode loads stays under the library's limit of 320 ps at SS (lane B's ``~opcode[0]`` reaches 221 ps).
- Pins of ``opcode[1]`` get ``opcode[1] & ~is11`` (NOR2), and pins of ``~opcode[1]`` get ``~opcode[1] | is11`` (NAND2). That is one and two pins in lane A, two and three in lane B.
- Lane A's take-operand pin (``take``) gets ``take | is11 & ~eq`` from one OAI22 of ``~take``, the low net, ``~is11`` and ``~opcode[0] | eq``. Lane B's pin of ``~take`` gets ``~(take | is11 & ~eq)``: a NOR2 of ``~is11`` and ``~opcode[0] | eq`` gives ``is11 & ~eq``, and a second NOR2 joins it with ``take``.
- Lane A's pin of ``~opcode[0] | eq`` and lane B's pin of ``_072097_`` get that net XOR ``is11`` (XOR2), which reverses the compare's outcome for opcode 11.
- Ingress: the reserved-opcode gate ``eco_2`` (AO32) computes ``cmd_data[3] & cmd_data[1] & cmd_data[0] | cmd_data[3] & cmd_data[2]``. Its pin A2 (``cmd_data[0]``) is tied to the nearest cluster's low net, which leaves ``cmd_data[3] & cmd_data[2]``, so only opcodes 12 to 15 are reserved. No gate is needed.
- Ring: pin A1 of the read-data gate of bit 0 (``_123940_``, AO21) takes ``_050989_ & (ring_in_data != 0)`` (AO22 with a tied pair), so register 0 reads 1 there.

A per-bit select on the 64 result bits of each lane would need 128 selects and drivers for two 64-load control nets, more than the stock of any group. The patch sits only on nets that the opcode and the CAS equality alone feed.

Spares used
~~~~~~~~~~~

The two lanes' result selects lie side by side, and each gate takes the nearest free spare of its role to its pins. Lane B's nine gates and three of lane A's take ``lane_a`` spares. One NOR2, the NAND2 and the inverter of lane A's decode, its XOR2 and its OAI22 take the ``spread`` cluster ``spare_spread_22``, which lies nearer to lane A's opcode register and select than the free ``lane_a`` spares of those roles. The ring's AO22 and the ingress tie take ``spread`` spares beside the ring node and the ingress. The spare census holds the used spares to this table, by group and role, and fails on any other use.

.. list-table:: Planned spare use
   :header-rows: 1

   * - group
     - role
     - gates
   * - lane_a
     - nor2
     - 7
   * - lane_a
     - nand2
     - 3
   * - lane_a
     - inv
     - 1
   * - lane_a
     - xor2
     - 1
   * - spread
     - nor2
     - 1
   * - spread
     - nand2
     - 1
   * - spread
     - inv
     - 1
   * - spread
     - xor2
     - 1
   * - spread
     - oai22
     - 1
   * - spread
     - ao22
     - 1
   * - spread
     - tie
     - 1

That is 18 gates and one tie cell, within every group's stock (24 of each role in ``lane_a`` and ``lane_b``, 32 in ``spread``). No buffer or inverter beyond the two decode inverters is used, so all 110 BUFx2 and 108 INVx2 spares stay for hold or drive repairs. A tie pair on an AO22 takes the low net of the gate's own cluster.

Timing at the patch points
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare is an LVT gate at x1 or x2, and a swap to SLVT would change the base layers, so the patch must fit the slack that the control nets have. The opcode register's outputs are early, so only the pins on the compare's path matter. The table gives the flow's setup slack at SS through each such pin on the ECO layout and on the change's layout built from the committed patch, as the stages of ``make eco2-layout`` report them before the edits and after the final timing, with the spare that drives the pin and its delay on the pin's worst path.

.. list-table::
   :header-rows: 1

   * - pin
     - function
     - ECO layout
     - change
     - spare, its delay on the path
   * - ``_163524_/C`` (lane A)
     - take operand
     - 156.0 ps
     - 89.3 ps
     - OAI22x1 ``spare_spread_22_oai22``, 34.6 ps
   * - ``_156071_/A1`` (lane A)
     - reversed compare
     - 183.5 ps
     - 77.7 ps
     - XOR2x1 ``spare_spread_22_xor2``, 51.3 ps
   * - ``_163531_/A`` (lane B)
     - not take operand
     - 223.4 ps
     - 25.5 ps
     - NOR2x1 ``spare_lane_a_15_nor2``, 67.2 ps
   * - ``remap15512/A`` (lane B)
     - reversed compare
     - 237.6 ps
     - 91.4 ps
     - XOR2x1 ``spare_lane_a_22_xor2``, 49.8 ps
   * - ``eco_3/Y`` (ingress)
     - reserved opcode
     - 61.0 ps
     - 74.8 ps
     - none: the late pin A2 is tied low
   * - ``_106975_/A1`` (ring)
     - ID bit 0
     - 5,404.6 ps
     - 5,373.2 ps
     - AO22x1 ``spare_spread_02_ao22``

The other moved pins keep over 350 ps. Hold at FF through every patch pin is 127.0 ps or more in the functional mode, except the ring's 72.1 ps and the ingress gate's 31.6 ps, and the shift mode meets the margins at every pin that it times. Every path through the patch meets the setup margin of 10 ps and the hold margin of 8 ps, and the layout stage stops if one does not. The lanes' worst paths into ``new_value`` read +34.7 ps (lane A) and +12.3 ps (lane B) against +36.1 and +13.0 ps on the ECO layout. Lane B's take-operand pin takes a NOR2 of ``take`` in place of the netlist's inverse of ``take``, and the spare's input load slows the gate that drives ``take``, so that pin is the patch's closest, 198 ps below its slack on the ECO layout.

Go or no-go
~~~~~~~~~~~

The change goes ahead in the metal layers only if the patch sits on nets that the opcode and the CAS equality alone feed, and if every predicted slack stands above the amount by which the flow reads setup better than sign-off. The predicted slack at a pin is the flow's figure on the change's layout, in the table above. The amount is an earlier measurement: ``make setup-compare`` timed the ECO layout of commit 6152d01's sources on its extracted wires at SS with one corner loaded, and compared every endpoint with a sign-off slack run of the same layout (``signoff run signoff/lynden_tae_eco.toml --only slack``) in functional mode (runs, record "Release 1.2", section "Go figures"). The present ECO layout has not been compared again.

.. list-table::
   :header-rows: 1

   * - endpoints
     - ends
     - median
     - 99th percentile
     - largest
   * - data pins, sign-off slack under 150 ps
     - 2,568
     - -11.5 ps
     - 2.3 ps
     - 3.5 ps
   * - macro inputs, sign-off slack under 150 ps
     - 222
     - -15.1 ps
     - 1.1 ps
     - 2.6 ps
   * - any class, any slack
     - 57,839
     - not computed
     - not computed
     - 7.0 ps (a macro input)

A negative figure means that the flow reads setup worse than sign-off. The flow is pessimistic at most ends and reads at most 7.0 ps better at any end. The smallest predicted slack on the patch is 25.5 ps, at lane B's take-operand pin, so the sign-off slack there is expected at 18.5 ps or more. The ingress gate reads 74.8 ps. The change is therefore a go in the metal layers alone.

Layout
~~~~~~

``flow/eco2_metal.tcl`` reads the ECO level's routed database, rebuilt from committed sources, and wires the spares: each used input leaves its cluster's low net for the patch's net, each output drives a new net ``eco2_NAME``, and the moved load pins and the tied pin leave their nets. The wires of every net whose pins changed are removed, and those nets alone are routed again on M2 to M7, with M1 for pin access. The router moves the wires of ordinary nets to make way, which moved two neighbouring nets in a first trial, so every other signal net is held as a special net while the router runs, and its wires stand as fixed obstacles. The stage then checks the whole layout for routing violations, and refuses any cell that was added, removed, resized or moved. No fill or tap cell changes. Timing is not repaired: the spare gates can only be swapped for other spares, and the stages ``eco2_shift`` and ``12_final`` stop if a path through a patch pin misses a margin.

``make eco2-mask-list`` compares the GDS of the ECO level and the new level layer by layer and fails if a base layer differs (``make eco2-mask-list-selftest`` moves one cell in a copy and shows the base layers).

Figures of the change
~~~~~~~~~~~~~~~~~~~~~

The sign-off configuration bounds the change's figures, derived from the patch before the build. The measured column is that of a partial sign-off run of the change's layout, built from the committed patch (``signoff run signoff/lynden_tae_eco2.toml --only frozen,goals,structure,crossings``), in which the frozen check found the ports, pins, pin order, outline, base layers and clock tree unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - bounds
     - measured
     - derivation
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - 0 each
     - a change in the metal layers alone
   * - ``nets_rerouted``
     - 47 to 57
     - 48
     - The 18 gates' outputs are new nets, and 20 existing nets gain or lose a pin: 17 that the gates read, two that lose loads and that no gate reads (``_078491_`` and ``_072100_``, whose loads all move) and the tied pin's net. Each cluster whose gate takes an input, and the tie's cluster, changes its low net. A cluster holds one NOR2, so the eight NOR2 gates lie in eight clusters, and the tie takes a cluster beside the ingress that holds none of the gates, so there are at least 9 such nets, and at most one for each gate and the tie, 19. Any more means the router moved a held net.

Model checking
--------------

Two Murphi models check the ordering rules of the scoreboard, the cache and the north port by exhaustive search. You run both with ``make model``, which fails on an error, on a cover property that is not reached, or on a run longer than 300 s.

.. list-table::
   :header-rows: 1

   * - model
     - scope
     - size
     - states
     - run time
   * - ``north_port``
     - messages of the fill and writeback port, core resets
     - 3 entries, 2 ways, 3 words, host queue of 2, up to 2 core resets
     - 13,230
     - about 1 s
   * - ``pipeline``
     - scoreboard and cache pipeline edge by edge, both lanes
     - 2 lanes, 1 bank, 1 set, 2 ways, 3 words, 2 entries, write buffers of 2
     - 381,669
     - 20 to 25 s

Both models check that every atomic reads the latest value of its own word, that a word is in at most one way, and that every pending way belongs to a miss. The north port model also checks that its count of outstanding fills matches the reads that the host holds, and that every request drains. The pipeline model also checks that an atomic never overtakes an older atomic of its word in its lane, that two atomics of one word never execute at one edge, that a writeback carries its own word, that no write buffer overflows, and that the pipeline drains within 40 edges once input stops.

The pipeline model has one bank and one set, no core reset and no response streams. Its four-edge tag-write limit never triggers, and it does not check starvation under sustained traffic. It reduces the north port to a writeback that lands at once and fills that return at any later time. The north port model executes hits at once, updates tag rows atomically and covers at most two resets.

The models forced or confirmed the rules below. For each rule that a model found broken, Model counterexamples gives the failing case as a bench test.

.. list-table::
   :header-rows: 1

   * - rule
     - section
   * - the fresh-flag bypass covers the atomic's own lane
     - `Scoreboard`_
   * - lane A first when both lanes bring one word at one edge
     - `Scoreboard`_
   * - a new atomic follows the youngest atomic of its word
     - `Scoreboard`_
   * - a hit holds its way until its result is in the write buffer
     - `Cache`_
   * - data and writeback reads take the newest buffered write
     - `Cache`_
   * - tag writes built from the merged row, which every lookup of the set sees
     - `Cache`_
   * - a post to a full table is answered with an error and never waits for an entry
     - `Pipeline and latency`_
   * - north requests in reservation order, writeback before fill read
     - `Cache misses and the north port`_
   * - outstanding fill count kept through core resets, since the generation bit alone fails after two resets
     - `Cache misses and the north port`_
