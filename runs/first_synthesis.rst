First synthesis and the scoreboard depth
========================================

The first synthesis of the full RTL set ``SB_DEPTH``. The plan asks for the depth within 16 to 48 that brings the cell count nearest 50,000. Both depths were synthesized at SS with the functional constraints, LVT, RVT and SLVT cells, and the macros as black boxes.

.. list-table::
   :header-rows: 1

   * - SB_DEPTH
     - cells
     - registers
     - area (um2, macros included)
     - estimate against 1,176 ps
   * - 32
     - 110,677
     - 30,665
     - 34,549
     - missed by 1,922 ps
   * - 16
     - 96,789
     - 26,873
     - 32,401
     - missed by 2,059 ps

Both counts lie far above the plan's estimate of 50,000, so the smallest depth the architecture accepts, 16, is nearest and is now the default. The count is within the specification's limit of 100,000 cells (and the 1.5 times that the size check allows). The largest contributors at depth 16 are the trigger manager (about 27,000 cells, most of it the 512 next pointers and their two 512-way successor reads), the counter unit (about 17,000, mostly its two merge buffers), the cache (about 22,000) and the scoreboard (about 15,000).

Both runs missed the clock by two nanoseconds. The worst path was the trigger manager's search for a free entry, a 256-bit loop that synthesis built as a ripple chain of 60 gates. With the clock out of reach, synthesis relaxed the whole clock, and every adder in the design became a ripple carry, which put the ALU lanes and the counter unit 1.1 to 1.4 ns late too.

The search was rewritten as two levels of sixteen. At depth 16 the estimate then became:

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - estimate against 1,176 ps
   * - before the fix
     - 96,789
     - missed by 2,059 ps
   * - after the fix
     - 98,779
     - missed by 280 ps

With ideal clocks and no wire load, the unit slacks after the fix were within 160 ps of zero everywhere except at nets that drive 512 next-pointer flops, which synthesis leaves to layout to buffer.
