Runs
====

The RTL is frozen at commit 305254c, which made the clock mux cells SLVT. The outline of 379.08 x 189.54 um was derived from the first full pass and is fixed from that run on (specification, section "Floorplan"). A later RTL change needs a reason from a report, a review or a failing test, and its record names that reason.

Each row is one run of the flow that decided something. The records beside this table give the paths and the fixes. Up to legal placement, slacks are at SS with ideal clocks; from the clock tree on they are the flow's own timing of the functional mode, worst of SS and FF, with propagated clocks and, after routing, extracted wires. Every slack rests on the typical-only macro views, so it is an estimate. DRC is the router's own count of markers.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - first synthesis, SB_DEPTH 32
     - First synthesis and the scoreboard depth
     - synthesis
     - -1,922 (estimate)
     - 
     - 
     - 
     - 
     - 34,549 with macros
   * - first synthesis, SB_DEPTH 16
     - First synthesis and the scoreboard depth
     - synthesis
     - -2,059 (estimate)
     - 
     - 
     - 
     - 
     - 32,401 with macros
   * - two-level free search
     - First synthesis and the scoreboard depth
     - synthesis
     - -280 (estimate)
     - 
     - 
     - 
     - 
     - 32,586 with macros
   * - trial die 312 x 156
     - Placed timing at SS
     - legal placement
     - -134.7
     - -10,585
     - 7.0
     - not run
     - not run
     - 18,352
   * - die 368 x 184
     - Placed timing at SS
     - legal placement
     - -12.5
     - -13.5
     - 6.9
     - not run
     - not run
     - 18,338
   * - next netlist
     - Placed timing at SS
     - legal placement
     - -73.1
     - -2,562
     - 6.9
     - not run
     - not run
     - 18,683
   * - early compares and selects
     - Placed timing at SS
     - legal placement
     - +24.7
     - 0
     - 6.8
     - not run
     - not run
     - 18,555
   * - counter buffer of seven rows
     - Bench findings on the first integrated RTL
     - legal placement
     - -47.9
     - -531
     - 6.8
     - not run
     - not run
     - 19,305
   * - first full pass, trial die
     - First full pass
     - GDS
     - +31.8
     - 0
     - +10.4
     - 296 tracks over the adjusted capacity, none over the layers'
     - 0
     - 20,424
   * - frozen outline, shift hold in its own stage (commit e8bdea6)
     - Sign-off of the frozen outline
     - GDS, whole sign-off run
     - +31.3 (sign-off at SS: +44.3)
     - 0
     - +9.9 (sign-off, shift mode at FF: -6.2)
     - 104 tracks over the adjusted capacity, none over the layers'
     - 0
     - 20,440
   * - shift hold ECO on the routed database (commit e05096e)
     - Sign-off of the frozen outline
     - GDS
     - +24.9
     - 0
     - +6.1 (shift mode +10.1)
     - not recorded
     - 0
     - 20,281
   * - RTL register names and counter reads (commit 6e67ed5)
     - Closure of the frozen design
     - GDS
     - +43.4
     - 0
     - +6.8 (shift mode +10.0)
     - 194 tracks over the adjusted capacity, none over the layers'
     - 0
     - 20,884
   * - fast-output clock buffers
     - Closure of the frozen design
     - GDS
     - +23.9
     - 0
     - +10.3
     - 147 tracks over the adjusted capacity, none over the layers'
     - 0
     - 20,633
   * - core clock mux at the centroid of its sinks
     - Closure of the frozen design
     - GDS
     - +27.8
     - 0
     - +9.8
     - 136 tracks over the adjusted capacity, none over the layers'
     - 0
     - 20,848
   * - SLVT clock gates, routed timing after the SPEF (commit cea90b7)
     - Closure of the frozen design
     - GDS, whole sign-off run stopped after 55 minutes at an electrical miss
     - +20.7
     - 0
     - +9.9 (shift mode +9.8)
     - 95 tracks over the adjusted capacity, none over the layers'
     - 0
     - 20,810
   * - scan enable tree repaired on routed wires (commit 743e080)
     - Closure of the frozen design
     - GDS, whole sign-off run
     - +20.7 (sign-off at SS: +35.8)
     - 0
     - +9.9 (sign-off at FF: +8.9, shift mode +9.3)
     - 95 tracks over the adjusted capacity, none over the layers'
     - 0
     - 20,810
   * - saturating fetch-add ECO, first trial (start: layout of commit 09eb01b)
     - Trials of the saturating fetch-add ECO
     - ECO database with GDS
     - -77.0
     - -7,038.6
     - +9.9 (shift mode +9.8)
     - not recorded
     - 0
     - not recorded
   * - ECO trial 1, flag from the carry, SLVT in place (start: closure layout)
     - Trials of the saturating fetch-add ECO
     - ECO database with GDS
     - +9.1
     - 0
     - +9.9 (shift mode +9.8)
     - not recorded
     - 0
     - not recorded
   * - ECO trial 2, x6 flag gates (start: closure layout)
     - Trials of the saturating fetch-add ECO
     - ECO database with GDS
     - +15.7
     - 0
     - +9.9 (shift mode +9.8)
     - not recorded
     - 0
     - 20,846
   * - release run of the block (commit 176ecf8, fresh clone)
     - Release 1.0
     - GDS, whole sign-off run with the release bars, SIGNOFF PASS
     - +20.7 (sign-off at SS: +35.8)
     - 0
     - +9.9 (sign-off at FF: +8.9, shift mode +9.3)
     - 95 tracks over the adjusted capacity, none over the layers'
     - 0
     - 20,810
   * - release run of the ECO (commit e4e5833, fresh clone)
     - Release 1.0
     - ECO database with GDS, whole sign-off run with the release bars, SIGNOFF PASS
     - +15.7 (sign-off at SS: +33.3)
     - 0
     - +9.9 (sign-off at FF: +9.0, shift mode +9.3)
     - not recorded
     - 0
     - 20,846
   * - release 1.1, first chain order, hold cells freed, margins 10 ps, no spares (working tree after commit ee2e892)
     - Release 1.1
     - GDS
     - +1.4
     - 0
     - +10.3 (shift mode after its ECO +10.3)
     - not recorded
     - 0
     - 19,764
   * - release 1.1, margins 8, 6 and 7 ps, spare cells (working tree after commit dda51ab)
     - Release 1.1
     - GDS; the ECO stopped, and its simulation found lane B's logic broken by the reorder
     - +9.8
     - 0
     - +9.6
     - not recorded
     - 0
     - 19,852
   * - release 1.1, reorder keeps the port-side cells
     - Release 1.1
     - GDS
     - -10.6
     - -10.6
     - +9.7
     - not recorded
     - 0
     - 19,914
   * - release 1.1, setup recovered at hold cells
     - Release 1.1
     - GDS; own clock report failed, insertion delay 312.3 ps
     - +13.2
     - 0
     - +9.7
     - not recorded
     - 0
     - 19,914
   * - release 1.1, tree skew bound 30 ps (commit 562d94b)
     - Release 1.1
     - GDS, own checks, record run (placement, routing, power, slack, structure)
     - +11.9 (sign-off at SS: +26.5)
     - 0
     - +9.2 (sign-off at FF: +9.1, shift mode +9.1)
     - 151 tracks over the adjusted capacity, none over the layers'
     - 0
     - 19,936
   * - release 1.1 ECO on that base (commit 562d94b)
     - Release 1.1
     - ECO database with GDS, own checks, record run (placement, routing, power, slack, frozen, goals)
     - +11.7 (sign-off at SS: +22.1)
     - 0
     - +9.2 (sign-off at FF: +9.1, shift mode +9.1)
     - not recorded
     - 0
     - 19,973
   * - release run of the block (commit 7a92af2, fresh clone)
     - Release 1.1
     - GDS, whole sign-off run with the release bars, SIGNOFF PASS
     - +11.9 (sign-off at SS: +26.5)
     - 0
     - +9.2 (sign-off at FF: +9.1, shift mode +9.1)
     - 151 tracks over the adjusted capacity, none over the layers'
     - 0
     - 19,936
   * - release run of the ECO level (commit 0fe6b3a, fresh clone)
     - Release 1.1
     - ECO database with GDS, whole sign-off run with the release bars, SIGNOFF PASS
     - +11.7 (sign-off at SS: +22.1)
     - 0
     - +9.2 (sign-off at FF: +9.1, shift mode +9.1)
     - not recorded
     - 0
     - 19,973
   * - release run of the block (commit 0fe6b3a, same clone, after the ECO level's)
     - Release 1.1
     - GDS, whole sign-off run with the release bars, SIGNOFF PASS
     - +11.9 (sign-off at SS: +26.5)
     - 0
     - +9.2 (sign-off at FF: +9.1, shift mode +9.1)
     - 151 tracks over the adjusted capacity, none over the layers'
     - 0
     - 19,936
   * - opcode 11, first mapping on the spares
     - Release 1.2
     - routed change, timed in both modes
     - +11.7 (lane A's take-operand pin +22.0)
     - 0
     - +9.2
     - 
     - 0
     - 19,973
   * - opcode 11, NAND2 on the take-operand pins, other nets held
     - Release 1.2
     - routed change, GDS, own checks, proofs
     - +11.7 (lowest patch pin in a lane +42.5)
     - 0
     - +9.2
     - 
     - 0
     - 19,973
   * - opcode 11, record run
     - Release 1.2
     - sign-off, FAIL on sdc alone
     - +26.4 (sign-off)
     - 
     - +9.1 (sign-off)
     - 
     - 0 in 145 of 722 windows
     - 19,973
   * - block on the mended RTL (commit 67cde0f)
     - Core reset mends
     - GDS
     - +31.4
     - 0
     - +9.3
     - 
     - 0
     - 19,574
   * - ECO on the mended base (commit 67cde0f)
     - Core reset mends
     - ECO database with GDS
     - +25.6
     - 0
     - +9.3
     - 
     - 0
     - 19,608
   * - opcode 11 derived again, decode on the register's own output (commit f4b8b92)
     - Core reset mends
     - routed change, final timing
     - slew 322 ps on ``_004924_`` against 320 ps
     - 
     - 
     - 
     - 0
     - 19,608
   * - opcode 11, lane B's decode after the inverter pair (commit 3ac6b48)
     - Core reset mends
     - routed change, GDS, own checks, proofs, partial sign-off
     - +22.7 (lowest patch pin +59.3)
     - 0
     - +9.3
     - 
     - 0
     - 19,608
   * - release run of the block (commit 042905b, fresh clone)
     - Core reset mends
     - GDS, whole sign-off run with the release bars, FAIL on gatesim and record
     - +31.4 (sign-off at SS: +43.4)
     - 0
     - +9.3 (sign-off at FF: +8.9, shift mode +8.9)
     - 
     - 0 in 145 of 722 windows
     - 19,574
   * - whole run of the opcode 11 level (commit a932ca2, fresh clone)
     - Core reset mends
     - GDS, own checks, whole sign-off run with ``--record``, OPEN on gatesim
     - +22.7 (sign-off at SS: +39.9)
     - 0
     - +9.3 (sign-off at FF: +8.9, shift mode +8.9)
     - 
     - 0 in 145 of 722 windows
     - 19,608
   * - whole run of the ECO level (commit a932ca2, same clone)
     - Core reset mends
     - GDS, own checks, whole sign-off run with ``--record``, OPEN on gatesim
     - +25.6 (sign-off at SS: +42.8)
     - 0
     - +9.3 (sign-off at FF: +8.9, shift mode +8.9)
     - 
     - 0 in 145 of 722 windows
     - 19,608

Runs that judge the bench, its mutants and the time of CI, without a new layout, are kept in their own records: "Bench coverage and the second mutants round" and "Surviving mutants and CI time".
   * - power-on gate, block (commit 2d0db82)
     - Ports at a power-on reset
     - routed, final timing, own checks
     - +35.2
     - 0
     - +9.0
     - 
     - 0
     - 19,687
   * - ECO on it, first build
     - Ports at a power-on reset
     - ECO database with GDS
     - +0.1 (``north_fill_ready``)
     - 0
     - +9.0
     - 
     - 0
     - 19,721
   * - ECO, SLVT step on every path under the margin (commit b8c93d0)
     - Ports at a power-on reset
     - ECO database with GDS
     - +12.7
     - 0
     - +9.0
     - 
     - 0
     - 19,721
   * - opcode 11 derived again (commit 2384e64)
     - Ports at a power-on reset
     - routed change, GDS, proofs
     - +11.9 (lowest patch pin +25.6)
     - 0
     - +9.0
     - 
     - 0
     - 19,721
   * - whole run of the block with ``--record`` (commit 2384e64, fresh clone)
     - Ports at a power-on reset
     - GDS, views, own checks, whole sign-off run, PASS
     - +35.2 (sign-off at SS: +43.0)
     - 0
     - +9.0 (sign-off at FF: +8.7, shift mode +8.7)
     - 
     - 0 in 145 of 722 windows
     - 19,687
   * - whole run of the ECO level with ``--record`` (commit 2384e64, same clone), stopped
     - Ports at a power-on reset
     - GDS, views, own checks, sign-off run, FAIL on equiv and rtl at ``u_lane_b.new_value[46]``
     - 
     - 
     - 
     - 
     - 
     - 
   * - ECO, carries found on far-running carries (commit cc98cb8)
     - Ports at a power-on reset
     - ECO database with GDS, proof
     - +13.0
     - 0
     - +9.0
     - 
     - 0
     - 19,721
   * - opcode 11 on that ECO
     - Ports at a power-on reset
     - routed change, GDS
     - +12.3 (lowest patch pin +25.5)
     - 0
     - +9.0
     - 
     - 0
     - 19,721
   * - whole run of the ECO level with ``--record`` (commit cc98cb8, same clone)
     - Ports at a power-on reset
     - GDS, views, own checks, whole sign-off run, PASS
     - +13.0 (sign-off at SS: +25.6)
     - 0
     - +9.0 (sign-off at FF: +8.7, shift mode +8.7)
     - 
     - 0 in 145 of 722 windows
     - 19,721
   * - whole run of the block with ``--record`` (commit d30663f, fresh clone)
     - Ports at a power-on reset
     - GDS, views, own checks, whole sign-off run, PASS
     - +35.2 (sign-off at SS: +43.0)
     - 0
     - +9.0 (sign-off at FF: +8.7, shift mode +8.7)
     - 
     - 0 in 145 of 722 windows
     - 19,687
   * - whole run of the ECO level with ``--record`` (commit d30663f, same clone)
     - Ports at a power-on reset
     - GDS, views, own checks, whole sign-off run, PASS
     - +13.0 (sign-off at SS: +25.6)
     - 0
     - +9.0 (sign-off at FF: +8.7, shift mode +8.7)
     - 
     - 0 in 145 of 722 windows
     - 19,721
   * - whole run of the opcode 11 level with ``--record`` (commit d30663f, same clone)
     - Ports at a power-on reset
     - GDS, proofs, views, own checks, whole sign-off run, PASS
     - +12.3 (sign-off at SS: +24.2)
     - 0
     - +9.0 (sign-off at FF: +8.7, shift mode +8.7)
     - 
     - 0 in 145 of 722 windows
     - 19,721
   * - release runs of all three levels (commit cc2df50, second fresh clone built at d30663f)
     - Ports at a power-on reset
     - whole sign-off runs with the release bars, each PASS with its figures within the record
     - sign-off at SS: +43.0, +25.6, +24.2
     - 0
     - sign-off at FF: +8.7 at each level
     - 
     - 0 in 145 of 722 windows
     - 19,687, 19,721, 19,721
