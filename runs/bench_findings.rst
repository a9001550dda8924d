Bench findings on the first integrated RTL
==========================================

The first run of the twelve bench runs on the integrated RTL passed ten. Two failures and one figure below its goal decided changes to the RTL.

Reset gating
------------

Runs ``atomics`` and ``core_reset`` failed in the same way. With the reset pin falling 0.35 ns before an edge, ``cmd_ready``, ``event_ready`` and ``north_fill_ready`` were still high at the fourth edge, and at one reset a command was accepted and a response left on rsp0 at that edge. The synchronized reset reaches the units at the third edge, and they clear their flops at the fourth, so a ready or valid flop could still complete a transfer at the very edge at which the logic behind it was cleared. The top now gates every ready and outward valid with the registered reset itself. Both runs pass since.

Throughput with completions
---------------------------

The ``workload`` run printed ``FIGURE atomics_per_cycle 0.615`` against a goal of at least 2.0. The same traffic without completions, or with completions on one stream only, gave 2.000. A trace of the counter unit showed the cause. Each register file's merge buffer had five rows, one kept spare and two held by walks, so the four busy completion counters of a file were evicted and read back every few edges. The completion queue then held three entries, ``cpl_stop`` stopped both response streams, the walker lost ``rel_ready``, and walk-held rows filled the buffer further. The unit settled at about half rate.

The buffer now has seven rows per file, evicts a row only when a new row needs its entry, keeps rows that take repeated completions ahead of rows read for one event, raises ``cpl_stop`` above four queued completions instead of two, and gives a completion the register-file read while the stop is high.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - atomics_per_cycle (workload)
     - 0.615
     - 2.000
   * - counter updates per edge, distinct counters (rates)
     - 1.33
     - 2.00
   * - atomics_per_cycle_distinct_completions (rates, information)
     - 0.570
     - 1.335
   * - chain_interval_cycles
     - 2.000
     - 2.000
   * - hit_latency_cycles
     - 8
     - 8

The counter unit grew by about 6,000 cells. Six rows per file would save about 1,900 cells and still give 2.000, but the register-file read port is then busy at every edge of the workload, and one more edge of walk latency drops the rate to about 1.3.

Mutants
-------

The mutants check could not start at first: with no mutant on, the RTL as the checker reads it failed every run. A write to a part-select with a variable offset in the cache (the victim's tag field) was read as a shift with a negative base, which the simulator took as no shift, so a filled word was never seen valid. The field is now written at constant offsets. The check then caught 22 of 30 mutants of the all-modules draw. Four bench tests were added (test-mode clocking, a full scoreboard of misses, incoming atomics parked behind a waiting release, long lists under moving counters), which brought it to 26 of 30, exactly the bar; after the counter change the run of the final RTL caught 26 of 30 and 16 of 20 in control logic. Four survivors change only cycle counts or the choice of an internal bank or buffer entry, never a value at a port.
