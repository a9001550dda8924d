Bench coverage and the second mutants round
===========================================

The coverage check of the sign-off checker now runs in ``make bench`` with the lock, design, bench and mutants checks. Unless noted, the figures below come from runs of those checks on four cores.

Coverage
--------

The twelve bench runs together reached 99.7% of the RTL's lines and 99.1% of its branches at the first run, against a bar of 90% each. Six points were not reached::

    rtl/tae_alu.sv:32           case  default: new_value = old_value;
    rtl/tae_cache.sv:831        else  end else if (writeback_wait != 3'd7) begin
    rtl/tae_cache.sv:850        case  default: engine_state <= ENGINE_IDLE;
    rtl/tae_counter_bank.sv:233 if    end else if (event_miss) begin
    rtl/tae_scoreboard.sv:416   case  default: state[e] <= ENTRY_READY;
    rtl/tae_write_queue.sv:125  else  end else if (head_wait != 3'd7) begin

Three of them are defaults that no input reaches. The ingress answers opcodes 10 to 15 itself, the north engine only ever loads its five named states, and the cache codes every lookup outcome as one of five codes. They are excluded in the sign-off configuration with these reasons. The writeback wait and the tag queue's head wait both stop their bank at four edges, so they are not expected to reach 7, but that has not been proven, and they stay counted. The event arm of the merge buffer's allocation needs an event that misses while completions go first and none of them misses, and no run has made that case yet.

The very first coverage run, on all fifteen cores, did not simulate. The models that the checker writes for kit cells lacked the clock mux's INVx2 and AO22x2 cells, so the bench did not build. The next run of the same check built and passed, and so did every later one. The cause was not found.

Mutants
-------

The mutants check caught 26 of 30 in the all-modules draw and 16 of 20 in control logic, so the all-modules draw had no margin. Each of the eight survivors was then simulated alone in every run, to see what it changes at the ports:

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - answer
   * - ``u_trigger.queue_need``, bit 1 of the queue count stuck at 1
     - the walker asks for more room in the release queue, and the workload runs 1.877 atomics per cycle
     - the ``workload`` run fails below 800 responses in its 400-cycle window, the interface's peak of 2 atomics per cycle
   * - ``u_trigger.head_tail_bank``, counter compare inverted
     - posts take the wrong bank, and the workload runs 1.298 atomics per cycle
     - the same check
   * - ``restore_served`` of register file 1 stuck at 1
     - a restore that finds no row to take is dropped, so a due head may never be walked
     - the ``counters`` run makes ten heads of one register file due at once while an event and two completions to other counters of that file arrive at every edge, so restores wait for a row; the mutant leaves a due head unreleased
   * - ``u_counter.slot_bank`` reset value of slot 0
     - nothing: the bank of an idle walk slot is never read
     - none possible
   * - wrap value of the merge buffer's victim hand
     - only which row is evicted; ``rates`` moves from 1.615 to 1.617 atomics per cycle
     - none without a bound that the specification does not give
   * - parked entries' predecessor test in the scoreboard, inverted
     - a parked atomic replays after its predecessor completes rather than when it issues; results are unchanged and some runs end earlier (``random`` seed 1 at cycle 10,595 instead of 10,978)
     - none without a bound that the specification does not give
   * - ``completion_miss`` of lane 1 in register file 1 stuck at 0
     - such a completion waits until it reaches lane 0; distinct completions run 1.165 instead of 1.335 atomics per cycle, a rate that the interface does not guarantee
     - none without a bound that the specification does not give
   * - ``tag_stage_valid`` of bank 0 loaded during reset
     - only the first edge of a core reset, and the pin is held low for at least four edges
     - none possible

The chain run also fails now above 2 cycles per chained atomic or above 9 edges of hit latency, although no mutant needed it.

The clock mux was then moved to an SLVT cell, which redrew one mutant: the select of the ring domain's clock mux stuck at 0, which passes ``ring_clk`` in test mode. The bench stopped the functional clocks for the whole of test mode, so the mutant survived. Once ``test_mode`` is high, the ``ring`` run now starts ``core_clk`` and ``ring_clk`` again, and the mutant then fails the register ring.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - lines covered
     - 99.7% (1,755 of 1,760)
     - 99.9% (1,759 of 1,761)
   * - branches covered
     - 99.1% (673 of 679)
     - 99.6% (673 of 676)
   * - mutants caught, all modules
     - 26 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 16 of 20
     - 18 of 20

Closure run
-----------

The RTL changes of the closure (runs, record "Closure of the frozen design") and the exact latency test redrew the mutants. The closure run caught 27 of 30 in all modules and 17 of 20 in control logic (bars 85% and 70%), with lines at 99.9% and branches at 99.6%. The six survivors are listed below with what reading the RTL says of each. They have not yet been simulated alone, and each still needs a test that catches it or a demonstration that it changes nothing at the ports.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutation
     - reading of the RTL
   * - 4 (all)
     - reset value of ``u_counter.slot_bank`` bit 0 inverted (``tae_counter.sv`` line 291)
     - a walk slot's bank is read only while the slot is busy, and dispatch writes it first, so the reset value should not reach the ports
   * - 5 (all)
     - the merge buffer's hand wraps to entry 4 instead of 0 (``tae_counter_bank.sv`` line 646)
     - changes which entry the victim search starts from, which moves evictions but should not change any count; a test that fills all seven entries in a known order could see the order of register file writes
   * - 27 (all)
     - a predecessor compare inverted in ``u_scoreboard.stageable`` (``tae_scoreboard.sv`` line 336)
     - not understood yet; needs a test of chains whose predecessor entry is staged
   * - 90 (control)
     - the second completion port never misses in the merge buffer (``tae_counter_bank.sv`` line 214)
     - a completion on the second port to a counter that is not in the buffer would update no row; the bench's completions on that port apparently always find their counter resident, so a test needs released atomics that complete to counters not touched for a while
   * - 99 (control)
     - ``spare_valid`` stuck at 1 in the event unit's head load (``tae_event.sv`` line 40)
     - the head register then loads at every edge from the spare; this should lose or repeat events under back-pressure, which the bench's event streams apparently do not produce at the right edges
   * - 109 (control)
     - bit 3 of the victim search's place stuck at 0 (``tae_counter_bank.sv`` line 466)
     - when the hand plus the step passes 7 the search reads the wrong pool bit, which changes only which entry is evicted, like survivor 5

Review rows and counterexamples
-------------------------------

Three rows of the design review named a run that does not hold the case. The post to a full table (D9 and D14) is in the error cases of ``atomics``, not in ``counters``, and ``workload`` sends no completion to a counter that has a list (D17), which ``counters`` and ``random`` do. The rows now name those runs.

Six model counterexamples had no bench case that matched them, and the bench now replays them. The ``chain`` run sends two atomics to a cold word at consecutive edges, a cold word on both lanes at one edge, and a lookup behind the last result of a replayed pair. The ``misses`` run queues the fill read of an evicted word behind its writeback while the north port takes nothing. The ``core_reset`` run holds fills through two complete core resets and checks that no request leaves before they return. Model counterexamples names the run for every case.

Run time
--------

The twelve runs simulate in 12 to 14 s of one core, before and after these changes. On four cores the checks took:

.. list-table::
   :header-rows: 1

   * - check
     - seconds
   * - lock
     - 0
   * - design
     - 82
   * - bench
     - 191
   * - coverage
     - 198
   * - mutants
     - 856

With all fifteen cores of the machine, the bench check took 119 s, and the last ``make bench`` before these changes spent 410 s on mutants. Coverage adds one instrumented build and one pass of the twelve runs, about 3 minutes on four cores.

The record "Surviving mutants and CI time" simulates each of these survivors alone and answers it with a test, a proof or the reason why no test exists.
