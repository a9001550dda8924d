Lynden-TAE interface
====================

Lynden-TAE executes 64-bit atomic operations on host memory words for one network port of the adapter. You hand it commands on the west edge and events that advance 256 completion counters. A command either executes at once or is posted against a counter and executes when that counter reaches the command's threshold. Each executed atomic returns the old value of its word on one of two response streams at the east edge. The block keeps the words it works on in a cache and fetches and writes back words through the north port. Configuration and status are reached over an 8-bit register ring on its own clock.

This page gives everything that can be seen at the ports and registers. The implementation is described in the Lynden-TAE specification.

Ports
-----

Every port is synchronous to ``core_clk`` unless the table says otherwise. All handshakes are valid/ready: a transfer takes place at a rising edge at which both valid and ready are high. Once valid is high, the payload must stay unchanged and valid must stay high until the transfer, except across a reset of the sender. Ready may rise and fall freely.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - west
     - command handshake
   * - ``cmd_data``
     - in
     - 256
     - west
     - command word
   * - ``event_valid``, ``event_ready``
     - in, out
     - 1, 1
     - west
     - event handshake
   * - ``event_data``
     - in
     - 32
     - west
     - event word
   * - ``rsp0_valid``, ``rsp0_ready``
     - out, in
     - 1, 1
     - east
     - response stream 0 (incoming commands and errors)
   * - ``rsp0_data``
     - out
     - 96
     - east
     - response word
   * - ``rsp1_valid``, ``rsp1_ready``, ``rsp1_data``
     - out, in, out
     - 1, 1, 96
     - east
     - response stream 1 (released commands)
   * - ``north_req_valid``, ``north_req_ready``
     - out, in
     - 1, 1
     - north
     - host request handshake
   * - ``north_req_write``
     - out
     - 1
     - north
     - 1 for a writeback, 0 for a fill read
   * - ``north_req_addr``
     - out
     - 48
     - north
     - byte address of the word, bits 2:0 zero
   * - ``north_req_data``
     - out
     - 64
     - north
     - writeback data, zero for a read
   * - ``north_req_id``
     - out
     - 7
     - north
     - request id (see `North port`_)
   * - ``north_fill_valid``, ``north_fill_ready``
     - in, out
     - 1, 1
     - north
     - fill data handshake
   * - ``north_fill_data``
     - in
     - 64
     - north
     - the word that was read
   * - ``north_fill_id``
     - in
     - 7
     - north
     - id of the read request that this fill answers
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - south
     - register ring input, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - south
     - register ring output, on ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, static in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - south
     - scan chain inputs and outputs, on ``scan_clk``
   * - ``test_mode``
     - in
     - 1
     - south
     - 1 clocks both domains from ``scan_clk``; static
   * - ``core_clk``, ``ring_clk``, ``scan_clk``
     - in
     - 1 each
     - south
     - clocks: 1.176 ns, 10 ns and 10 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - south
     - active-low resets, asynchronous to every clock

Command word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 3:0
     - ``opcode``
     - operation, see `Operations`_
   * - 51:4
     - ``address``
     - byte address of the 64-bit target word; bits 2:0 must be zero
   * - 115:52
     - ``operand``
     - operand of the operation
   * - 179:116
     - ``compare``
     - compare value, used by compare-and-swap only
   * - 195:180
     - ``tag``
     - returned unchanged in the response
   * - 196
     - ``post``
     - 0 executes at once, 1 posts the command against ``trigger_counter``
   * - 204:197
     - ``trigger_counter``
     - counter that releases a posted command
   * - 236:205
     - ``threshold``
     - count at which a posted command is released
   * - 237
     - ``completion_enable``
     - 1 increments ``completion_counter`` when the atomic executes
   * - 245:238
     - ``completion_counter``
     - counter to increment
   * - 255:246
     - reserved
     - ignored

Operations
----------

Every executed atomic reads the 64-bit word at ``address``, writes the new value below, and returns the old value. Signed operations take the word and the operand as two's complement numbers.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - new value
   * - 0
     - fetch-add
     - old + operand, modulo 2^64
   * - 1
     - and
     - old AND operand
   * - 2
     - or
     - old OR operand
   * - 3
     - xor
     - old XOR operand
   * - 4
     - signed min
     - the smaller of old and operand, signed
   * - 5
     - signed max
     - the larger of old and operand, signed
   * - 6
     - unsigned min
     - the smaller of old and operand, unsigned
   * - 7
     - unsigned max
     - the larger of old and operand, unsigned
   * - 8
     - swap
     - operand
   * - 9
     - compare-and-swap
     - operand if old equals compare, else old
   * - 10 to 15
     - reserved
     - no access; the response has status 1

Every executed atomic writes its word, even when the value does not change, so the word is written back when it is evicted.

Response word
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 63:0
     - ``old_value``
     - the word before the atomic; zero when status is not 0
   * - 79:64
     - ``tag``
     - the command's tag
   * - 83:80
     - ``opcode``
     - the command's opcode
   * - 86:84
     - ``status``
     - see below
   * - 87
     - ``source``
     - 0 for a command that was not posted or was rejected at acceptance, 1 for a released command
   * - 95:88
     - reserved
     - zero

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - executed
   * - 1
     - reserved opcode; nothing was done
   * - 2
     - misaligned address (bits 2:0 not zero); nothing was done
   * - 3
     - trigger table full; the post was dropped
   * - 4 to 7
     - not used

Rsp0 carries every atomic that executes without being posted, and every error response. Rsp1 carries every released atomic. Both checks on a command take place when it is accepted, and a command that fails both gets status 1. A post with a reserved opcode or a misaligned address is therefore answered at once on rsp0 and is never posted. Every accepted command produces exactly one response.

Responses on one stream leave in the order in which the block produced them. This order is not the command order. A miss lets later hits overtake it, and on rsp0 results and error responses take turns, so either can overtake the other. Use the tag to match responses to commands.

Event word
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 23:0
     - ``increment``
     - unsigned amount added to the counter
   * - 31:24
     - ``counter``
     - counter number

Counters are 32 bits wide, start at zero after a core reset, and wrap modulo 2^32.

Completion counters
-------------------

An atomic that executes with status 0 and has ``completion_enable`` set adds 1 to ``completion_counter``, provided that the CONTROL register's completion enable is set. Error responses never increment a counter. The increment is applied within a few edges after the atomic's response is formed, and always before the next event or completion to the same counter is judged against a threshold. An event and one or more completions that reach the same counter in the same edge are all applied; none is lost.

Posted commands
---------------

A post is kept in the list of its trigger counter. Lists are kept in posting order, and only the head of a list can be released. The head is due when ``(count - threshold) mod 2^32`` is below 2^31, where ``count`` is the counter's value. A threshold must therefore lie at most 2^31 ahead of the count when it is posted. A threshold that lies more than 2^31 ahead is taken as already reached.

A due head is released and executes like a command that was not posted, except that its response goes to rsp1 with source 1. The next entry then becomes the head and is released in its turn once due. Releases stop while the CONTROL register's release enable is clear, and posts are still taken.

A post whose list is empty and whose threshold is already reached is released at once. When a release empties a list at the same edge at which a post is appended to it, the posted entry becomes the head and is released once due.

The trigger table holds 512 posts over all counters. A post that finds all 512 entries in use when it reaches the trigger table, some edges after the command port takes it, is answered on rsp0 with status 3 and is dropped. An entry that a release frees in those edges can take it. It never stops the command port, so commands behind it, including an atomic whose completion would release the full list, still enter.

Atomics to one word
-------------------

Atomics to one word execute one at a time: each sees the value left by the atomic before it. Two atomics to one word that were both accepted on the command port execute in acceptance order. Two released atomics of one list execute in list order. Any other pair (an incoming atomic and a released one, or released atomics of two lists) executes in an order that the block chooses, and you must not rely on it.

Atomics to different words are independent, whether they share a bank, a set or a way. A hit and a miss to the same set, or two misses to one set, give the same results as any serial order that keeps the rules above.

North port
----------

The block sends two kinds of request on ``north_req_*``. A fill read (``north_req_write`` = 0) asks for the word at ``north_req_addr`` and must be answered by one transfer on ``north_fill_*`` with the same id. A writeback (``north_req_write`` = 1) carries a word to be stored and gets no answer. The host must serve requests in the order in which it accepts them, so that a read sees every earlier writeback of the same word. Fills may come back in any order.

The id holds the reset generation in bit 6 and the number of the scoreboard entry that made the request in bits 5:0. Treat the id as an opaque tag: return it with the fill unchanged.

Every read that the host accepts must be answered, even across a core reset. The block accepts fills of requests made before a core reset and drops them, and it sends no new request until every such fill has come back.

Every eviction of a valid word sends a writeback of it before the fill that replaces it. A word can be evicted at any time after its last atomic; the block never flushes the cache on its own.

Sustained rates and latency
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - conditions
   * - hit latency
     - exactly 8 edges
     - a hit without contention, with ``rsp0_ready`` held high: counted from the edge at which ``cmd_valid`` and ``cmd_ready`` are both high to the edge at which ``rsp0_valid`` and ``rsp0_ready`` are both high for its response
   * - peak throughput
     - 2 atomics per cycle
     - one accepted and one released atomic per cycle, to different banks, all hits, response streams ready
   * - chain rate
     - one atomic every 2 cycles
     - a chain of dependent atomics to one word, all hits
   * - counter updates
     - 2 per edge
     - events and completions to distinct counters

Counters with even numbers share one register file and counters with odd numbers the other. One event per edge to a different counter each time, together with two completions per edge to at most four counters of each file, is sustained. More busy counters in one file, or posts spread over many other counters while a list drains, run slower. For example, with the completions of that traffic spread over six counters of each file, the block ran 1.43 atomics per cycle. These figures are measured and are not guaranteed.

The bank of a word is ``address[4:3]``. The cache holds 4 banks of 256 sets of two ways, with set ``address[12:5]``, so 2,048 words in all.

Register ring
-------------

The ring node sits on a daisy chain of 8-bit links clocked by ``ring_clk``. A byte moves at each edge at which ``ring_in_valid`` is high. Bytes of a frame may have gaps between them. Every frame is six bytes long:

.. list-table::
   :header-rows: 1

   * - byte
     - contents
   * - 0
     - bits 7:6 kind (0 read request, 1 write request, 2 read response, 3 write response); bits 5:0 hop count
   * - 1
     - register number
   * - 2 to 5
     - data, least significant byte first; ignored in a read request

The node passes every byte to ``ring_out_*`` one ``ring_clk`` edge after it arrives. It changes only request frames with a hop count of zero, which are addressed to it. It answers such a frame in place: the outgoing frame has the response kind, hop count zero, the same register number and, for a read, the register's value, or, for a write, the four data bytes exactly as received. A write response echoes the data even for a read-only or unknown register and for the unused bits of CONTROL. A request frame with a non-zero hop count leaves with its hop count one lower. Response frames pass unchanged.

A write takes effect in the ring node at the last byte of its frame, and reaches the core within 16 ``ring_clk`` edges, unless the core is in reset.

Registers
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - number
     - name
     - access
     - reset
     - contents
   * - 0
     - ID
     - read
     - 0x7AE0_0100
     - block identifier
   * - 1
     - CONTROL
     - read, write
     - 0x0000_0003
     - bit 0 release enable, bit 1 completion enable; other bits read as zero
   * - 2
     - SCRATCH
     - read, write
     - 0
     - no effect on the block
   * - 3
     - STATUS
     - read
     - 0x0100_0000
     - bits 9:0 trigger entries in use, bits 21:16 scoreboard entries in use, bit 24 core initializing, bit 25 reset generation
   * - 4
     - EXECUTED
     - read
     - 0
     - atomics executed with status 0, modulo 2^32
   * - 5
     - MISSES
     - read
     - 0
     - cache misses, modulo 2^32
   * - 6
     - ERRORS
     - read
     - 0
     - responses with a status other than 0, modulo 2^32

Other register numbers read as zero and ignore writes. STATUS to ERRORS are copies of core state that the core sends across continually. A read returns a copy that is at most 32 ``ring_clk`` edges old, so read them after the traffic that you want to see has stopped for that long. While the core is in reset, they hold their last values and bit 24 reads one. After a ring reset they read their reset values until the next copy arrives, a few ``ring_clk`` edges later.

Resets
------

Each clock domain has its own active-low reset. The block samples each reset pin through a two-flop synchronizer, so a domain enters and leaves reset two or three of its clock edges after its pin changes. Its clock must run while the pin is low. ``ring_clk`` may stop while ``core_rst_n`` is high, and the core keeps its last configuration. It must run while the core leaves a reset, because the core takes a copy of the configuration before ``cmd_ready`` rises. A port never accepts a transfer while the logic behind it is in reset. Hold a reset low for at least four edges of its clock.

A core reset clears every core register: the cache, the scoreboard, the trigger table, the counters and the status counts. Words that the cache held modified are lost, and writebacks not yet accepted by the host are withdrawn (``north_req_valid`` falls). After the pin rises, the core clears its tag and counter memories in 256 edges and takes a full copy of the configuration from the ring node. Until both are done, ``cmd_ready``, ``event_ready`` and ``north_fill_ready`` stay low and STATUS bit 24 reads one. Then the core drops every fill of a request made before the reset, as `North port`_ says, and continues. Each core reset inverts the reset generation (STATUS bit 25). The ring node and its registers are not affected.

A ring reset returns the ring node and CONTROL and SCRATCH to their reset values, and discards any partly received frame. Bytes that arrive during it are dropped, and ``ring_out_valid`` is low. Frames carry no start marker, so the node takes the first byte after the reset as byte 0 of a frame. If the upstream sender continues a frame that the reset cut, the node takes the remaining bytes as the start of a new frame and misframes every frame after it. The upstream sender must therefore restart with a whole frame after a ring reset. The core keeps running, takes the reset values of CONTROL as soon as the ring node leaves reset, and keeps all its other state.

Configuration and status never depend on how many transfers came before a reset, because the ring node sends the whole configuration to the core continually, and the core sends its status back the same way.

At power-up, hold both resets low together, with both clocks running. From the moment both pins are low, ``cmd_ready``, ``event_ready``, ``north_fill_ready``, ``north_req_valid``, ``rsp0_valid`` and ``rsp1_valid`` are low, whatever state the block powers up in; they stay low until the core has initialized after the pins rise. A core reset counts as a power-on reset if ``ring_rst_n`` is low at a ``core_clk`` edge at which ``core_rst_n`` is also low. An overlap shorter than one ``core_clk`` period may or may not count. A power-on reset also clears the block's count of outstanding fills, so the host must have no reads outstanding then.

Test modes
----------

With ``test_mode`` at 1, ``scan_clk`` clocks both domains, and ``scan_en`` at 1 shifts the 16 scan chains from ``scan_in`` to ``scan_out``. Scan flops hold the inverse of their state on some chains, so compare shifted data against a pattern that has passed through the chain once. Keep ``test_mode`` and ``scan_en`` at 0 in normal operation.
