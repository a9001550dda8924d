Closure of the frozen design
============================

The first whole sign-off run of the frozen outline (commit e8bdea6, record "Sign-off of the frozen outline") ended in SIGNOFF FAIL with eight classes of miss open. This record gives the cause and fix of each, and the whole run that closed them. Slack, power and IR figures rest on the typical-only macro views and are estimates.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - before (commit e8bdea6 or as stated)
     - after (closure run, commit 743e080)
   * - timing audit: clocks, sdc, constrained, exceptions
     - ERROR, not finished after 60 minutes
     - PASS, all four; the audit ended 99 minutes into the run
   * - rtl check
     - 5240 of 23824 registers and 592 of 2004 macro inputs differ
     - PASS: 27,205 of 27,211 registers and every macro input proved, the rest equal in 64 random runs
   * - equivalence without x values taken as free
     - golden_x dont_care, from reads past the end of seven-entry arrays
     - EQUIVALENT with golden_x free (``make equivalence``)
   * - shift-mode hold at FF
     - -6.2 ps at sign-off, where the flow read -1.6 ps
     - +9.3 ps at sign-off; the flow reads 9.8 ps
   * - hit latency
     - table counts 7 edges, bench measures 8, bench asserts at most 9
     - exactly 8 edges stated, in the table and asserted on 160 uncontended hits
   * - core_clk insertion delay at SS
     - 328.6 ps (307.1 ps on the layout of commit e05096e)
     - 257.6 to 296.8 ps, skew 39.2 ps
   * - utilization band of the own check
     - 50% to 58%
     - 53% to 55% routed, 51% to 53% placed
   * - record
     - no runs/signoff.csv
     - 21 figures in runs/signoff.csv

Timing audit
------------

The four checks share one timing audit per mode at SS. It was run alone (``signoff run signoff/lynden_tae.toml --only clocks,sdc,constrained,exceptions -j 4 --out build/signoff/audit1``) on the layout of commit e05096e, beside another 25-minute timing run and layout runs of 8 threads. It finished in 95 minutes, and every item of the four checks passed; only the pending rows, which expected an error, failed:

.. code-block:: text

    FAIL  clocks       13 of 14 items passed, 5715 s
            fail pending/run: nothing fails under the pending row lynden_tae:clocks:run: remove the row
    figures: timed_endpoints=1.1498e+05 exceptions=22 excepted_endpoints=942 max_delays_ns=11.176

The logs in its folder show where the time goes. Extraction and the per-corner timing runs took 28 minutes. The audit script of each mode then spent 10 minutes reading the libraries, the database and the SPEF, and the rest on its census of the ports: for each of the 705 signal ports it searches every path from or to that port, once with the constraints as written and once with the exceptions taken out, about 1,400 searches of about 2 seconds each on 300,000 instances. Nothing in the log points at a loop or a stall; the search time per port is that of the design's size. The first run timed out because its limit was 60 minutes and the machine was shared with CI; ``patience = 3`` (180 minutes) now covers it with room, so no check is replaced by an own one and no ``tool:`` row is needed.

RTL check
---------

The check pairs the registers of the final netlist with those of the RTL by name and compares their next states over random cycles. Its points list showed three kinds of pairing fault, all in the cache:

.. code-block:: text

    only in the RTL: u_cache.look_addr[0][2]
    only in the final netlist: u_cache.look_addr[0][45]
    only in the RTL: u_cache.held_set[1][16]
    only in the final netlist: u_cache.held_set[1][2][5]

The lookup address was declared ``[47:3]``. Synthesis names its bits by index (3 to 47), the check's reading of the RTL by offset (0 to 44), so bits 5 to 44 were paired with the wrong partner and every register fed by them differed. The two-dimensional ``held_set`` array of vectors was named differently by the two readers. The synthesis register record shows every register kept (27,250 kept, 28 unused head-wait bits removed), so the ``[[retimed]]`` entries, which described joined registers, were wrong; they also took the write buffers out of the pairing, after which the scoreboard's two-dimensional slot arrays (404 bits a lane in the RTL's naming, two words of 202 in the netlist's) lost their partners too: 3,105 registers differed before the entries, 5,240 after.

The RTL now keeps the lookup's set and tag as zero-based vectors and the held sets as one list, and the ``[[retimed]]`` entries are gone.

Reads past the end of an array
------------------------------

The counter merge buffer has seven entries behind three-bit indices. Seven reads (the walk's entry, the fill's entry, the victim's row, data and flags, and the dispatch reads in the counter unit) could pass the end in states the design never reaches, which the equivalence reference gave as x, so the proof ran with x values as don't care. Each read now goes through a decode of the index (or, for the victim search, a doubled vector), so no index can pass the end. The equivalence job now always runs with ``golden_x: free``, and ``make equivalence`` proves the placed netlist EQUIVALENT to the RTL with it.

Shift-mode hold
---------------

The flow read the constraints before it extracted the routed wires, and the constraints pick the register at the mean clock arrival that the port delays count from. Sign-off reads the SPEF first, so its port paths counted from a different register, about 3 ps apart. The routed stages now extract (with the kit's via resistances), read the SPEF for each corner, then the constraints, then the SPEF again. On three layouts the flow then reads hold at FF at most 2.7 ps better than sign-off over the 500 worst shift-mode endpoints (0.5 ps typical); the rest is the difference between the two extractors. The endpoint that failed at -6.2 ps reads -5.2 ps in the flow now instead of -1.6 ps. The shift hold ECO stage now repairs to 3 ps instead of 2.

Clock insertion delay
---------------------

Three attempts had left core_clk at 307 ps at SS, and the RTL changes above moved it to 333 ps. The latest path showed where the delay went: a slow BUFx4 and BUFx8 level under the gates, an RVT clock gate of 46 ps, and a tree grown from the south edge. The fourth attempt made three changes, each judged on its own layout:

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - insertion at SS (ps)
     - setup / hold (ps)
   * - RTL fixes above
     - none
     - 289.6 to 333.1
     - +43.4 / +6.8
   * - fast-output buffers
     - tree of BUFx6f, BUFx12f and BUFx16f, BUFx12f root
     - 288.4 to 328.5
     - +23.9 / +10.3
   * - mux at the sinks
     - core clock mux at the centroid of its sinks, so the tree grows from the spine
     - 265.1 to 305.5
     - +27.8 / +9.8
   * - SLVT gates
     - every clock gate made SLVT after the tree, and the routed timing order above
     - 257.6 to 296.8
     - +20.7 / +9.9
   * - closure layout
     - the scan enable tree repaired on the routed wires (see below)
     - 257.6 to 296.8
     - +20.7 / +9.9 (sign-off: +35.8 / +8.9)

The SLVT share rose from 5.6% to 5.9% of the cells. Port registers stay within -13.3 and +12.0 ps of their mean arrival against 59 ps.

Utilization band
----------------

Routed layouts on the frozen outline measure 53.4% to 54.2% (taps aside) and placed ones 51.3%, so the routed check now allows one point either way of 54%, and the placed check in CI takes the target less the 2 points that the tree and the repairs add. A band of four points would have passed an outline that no longer fitted its cells.

Closure run
-----------

The closure run judged the layout that ``make gds`` builds at commit 743e080 with ``signoff run signoff/lynden_tae.toml -j 4 --record``, alone on the machine but for layout and CI runs of other work, and took 2 hours 20 minutes (139 min 36 s). It ended in SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge (record wrote ``runs/signoff.csv``, whose 21 figures later runs are held to).

.. code-block:: text

    PASS  slack        36 of 36 items passed, 2504 s
    PASS  electrical   13 of 13 items passed, 2484 s
    PASS  clocks       13 of 13 items passed, 5955 s
    PASS  rtl          7 of 7 items passed, 7879 s
    PASS  drc          3 of 3 items passed, 8226 s
    PASS  mutants      2 of 2 items passed, 8347 s
    SIGNOFF PASS lynden_tae: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup at SS +35.8 ps (functional), +1,133 ps (shift); hold at FF +8.9 ps (functional), +9.3 ps (shift)
   * - electrical
     - no pin over 320 ps of slew; the scan enable tree's worst pin at 301 ps at SS
   * - clocks
     - port registers within 12.5 ps of their mean arrival at SS against 58.8 ps; clock slew at most 31 ps
   * - rtl
     - 27,205 of 27,211 registers and all 2,004 macro inputs proved equal to the RTL; the other six rest on 64 random runs of 20,000 cycles with no difference
   * - equiv
     - the final netlist equal to the synthesized one, every register
   * - drc, lvs
     - no marker outside the 16 rules that stock blocks break too (130,125 markers in those), in 145 of the 722 windows; LVS clean
   * - ir, power
     - static drop 2.36% (16.5 mV) on VDD and 1.60% on VSS at TT on the workload, 119.6 mW, 103.1 mW of it in the macros
   * - coverage, mutants
     - lines 99.9%, branches 99.6%; mutants 27 of 30 and 17 of 20 (90% and 85%)
   * - size
     - 101,380 cells at synthesis, buffers and ties aside, against 150,000

The own checks pass on the same layout (``make checks``, 3 min 19 s): utilization 54.1%, SLVT share 5.9%, every pin on its edge, core_clk insertion 257.6 to 296.8 ps at SS, port registers within -13.3 and +12.0 ps of their mean, the four-state reset simulation and the scan shift simulation of all 16 chains.

A clone of commit a007f64 (which changes no input of the layout) with an empty ``build/`` rebuilt the judged database with ``make gds`` in 9 minutes: the synthesized netlist, every stage's DEF, the final netlist and the SPEF are equal byte for byte, and the GDS is equal once its date fields are set aside. ``make signoff`` from a fresh clone therefore takes about 9 minutes of layout, 2 hours 20 minutes of sign-off and 3 minutes of own checks, about 2 hours 35 minutes on this machine. It was run in those parts, not in one piece.

The first closure run, on the layout of commit cea90b7, was stopped after 55 minutes because electrical failed: 19 scan enable pins at 396 ps of slew against 320 ps, behind one INVx1 that placement's repair had left driving 15 loads. Both modes hold scan_en constant, so the flow's timer gave the tree's nets no slew and no later repair saw them. The routed shift stage now lifts the case analysis on scan_en to find and repair such violations (32 pins over before, none after).

Not checked: the DRC deck ran on 145 of the 722 windows, as the command samples them. Six mutants survive (runs, record "Bench coverage and the second mutants round", section "Closure run"), and the ECO level has had no sign-off run.
