Runs
====

One row per run that decided something. WNS and TNS are setup at SS with
5% OCV (10% on the SRAMs), hold the worst of SS and FF. Figures before the
clock tree use ideal clocks and estimated wires. A figure marked (flow) is
the layout flow's own timing of the final database, not the sign-off
command's.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - run01, mirrored macro pairs
     - 48913b7
     - global placement, global route
     - -150.9
     - -18,731
     - not timed
     - 0 (11,456 in the first pass)
     - not routed
     - 12,642 (synthesis)
   * - run01, R0 macros
     - 48913b7
     - global placement, global route
     - -179.7
     - -28,092
     - not timed
     - 0 (18,058 in the first pass)
     - not routed
     - 12,642 (synthesis)
   * - run02, first routed layout
     - 5eaab27
     - routed, GDS, whole sign-off
     - +27.6 (sign-off)
     - 0
     - +11.3 (sign-off, FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 16,156
   * - run03, whole sign-off (SIGNOFF PASS)
     - 5eaab27 (layout), bench and configuration of this run
     - routed, whole sign-off
     - +27.6
     - 0
     - +11.3 (FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 16,156
   * - run04, make signoff from a clean checkout (SIGNOFF PASS)
     - see run04 record
     - routed, whole sign-off, own checks
     - +27.6
     - 0
     - +11.3 (FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 16,156
   * - run05, first layout of the two-lane freeze
     - 0e767af (RTL), c8d64f3 (outline), 10a56b1 (flow)
     - routed, whole sign-off, own checks
     - +8.2
     - 0
     - +12.0 (FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 14,614
   * - run06, make signoff from a clean checkout of the freeze at 7cbc913
     - 10cd476
     - routed, whole sign-off, own checks (record missing)
     - +17.5
     - 0
     - +11.9 (FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 14,659
   * - run06b, the record (SIGNOFF PASS, 28 checks)
     - 9e4e1a8 (run 06's layout)
     - whole sign-off with --record
     - +17.5
     - 0
     - +11.9 (FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 14,659
   * - run07, make signoff from a clean checkout (SIGNOFF PASS, 29 checks) and the release run
     - 24b5718 (layout built at 9e4e1a8)
     - routed, whole sign-off, own checks, release
     - +17.5
     - 0
     - +11.9 (FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 14,659
   * - run08, descriptor with the last results (stage report by rank FAIL, acceptance)
     - 37071fe
     - routed (flow only)
     - +0.5 (flow)
     - 0
     - +12.6 (flow, FF)
     - 0 (the route stage stops otherwise)
     - 0 router markers
     - 14,598
   * - run08, subtractor exponent and count in the rounding stage (stage report PASS)
     - 73bc91f
     - routed, sign-off slack only
     - +8.0
     - 0
     - +12.0 (FF)
     - 0 (the route stage stops otherwise)
     - 0 router markers
     - 14,702
   * - run08, the same with a 110 ps synthesis margin on the reciprocal (not kept)
     - 73bc91f and the margin
     - routed (flow only)
     - +11.7 (flow)
     - 0
     - +12.5 (flow, FF)
     - 0 (the route stage stops otherwise)
     - 0 router markers
     - 15,014
   * - run09, make signoff from a clean checkout of the second freeze, the record run (SIGNOFF PASS, 28 checks) and the release run
     - 923523c (record 7248779)
     - routed, whole sign-off, own checks, record, release
     - +8.0
     - 0
     - +12.0 (FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 14,702
   * - run10, make signoff from a clean checkout of release 1.1 (SIGNOFF PASS, 29 checks, own checks pass)
     - be9cf28
     - routed, whole sign-off, own checks
     - +8.0
     - 0
     - +12.0 (FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 14,702
   * - run11, power recovery trials: macro clock gates, hold repair with a setup margin, rank gates (power 77.1 -> 53.7 mW)
     - fbcad13 to 9e9cd8b
     - routed, sign-off checks named in the record; one whole run
     - +13.9 to +26.6
     - 0
     - +10.5 to +12.2 (FF)
     - 0
     - 0 router markers
     - 14,672 to 14,822
   * - run12, release 1.2: record run, make signoff from a clean checkout, release run
     - 59674da
     - routed, whole sign-off, own checks
     - +24.5
     - 0
     - +11.0 (FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 14,822
   * - run13, release 1.3 (spare cells): make signoff from a clean checkout, record and release runs
     - d5fe2ec
     - routed, whole sign-off, own checks
     - +24.7
     - 0
     - +11.7 (FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 14,927
   * - eco_flags, descriptor flags ECO stage: trial on release 1.2, mapping on the release 1.3 base (flow figures)
     - 9355232
     - ECO routed (2, then 12 nets)
     - +15.6 (flow)
     - 0
     - +11.9 (FF, flow)
     - 0
     - 0 router markers
     - 14,927
   * - run14, release 1.3.1 (descriptor flags ECO on the spares): make signoff from a clean checkout of both releases, record and release runs
     - e48cc07
     - ECO routed (12 nets), whole sign-off of both configurations, own checks
     - +24.7
     - 0
     - +11.7 (FF)
     - 0
     - 0 router markers; DRC and LVS pass; frozen layer/M1 open (tool)
     - 14,927
   * - run15, first trial placement at 0.833 ns: release 1.3 RTL with the flags (after the placement's repair; before it -206.0 ps)
     - 7c2e4d7
     - placement
     - -63.6
     - -6,053
     - not timed
     - not routed
     - not routed
     - 12,124 (synthesis)
   * - run15, release 2.0 RTL freeze placed at 0.833 ns (after the placement's repair; before it -105.5 ps)
     - f464bfd
     - placement
     - -16.3
     - -56
     - not timed
     - not routed
     - not routed
     - 12,645 (synthesis)
   * - run15, clock tree stage of the frozen RTL at 0.833 ns (flow figures)
     - f464bfd
     - clock tree, repair after it
     - +7.8 (flow)
     - 0
     - +10.3 (FF, flow)
     - not routed
     - not routed
     - 15,215
   * - run15, routing stage of the frozen RTL at 0.833 ns (flow figures)
     - f464bfd
     - routed, fill
     - +12.8 (flow)
     - 0
     - +10.5 (FF, flow)
     - 0
     - 0 router markers
     - 15,515
   * - run16, a copy of rdet for each lane, placed at 0.833 ns (after the placement's repair; before it -185.6 ps)
     - 94bf04c
     - placement
     - +12.3
     - 0
     - not timed
     - not routed
     - not routed
     - 12,659 (synthesis)
   * - run17, frozen RTL to GDS at 0.833 ns, signed off at both periods (tsu_1200 record not yet written)
     - f464bfd
     - final, views, sign-off
     - +18.9
     - 0
     - +12.6 (FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 15,601
   * - run17, release 2.0 with the rdet copies: SIGNOFF PASS at 0.833 ns (tsu_1200) and 0.943 ns (tsu, +141.6 ps)
     - 768ef69
     - final, views, sign-off
     - +31.6
     - 0
     - +9.1 (FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 15,522
   * - run18, compact trial A: west end 85 um, channels 30.06 um, placed at 0.833 ns (chosen; before the repair -109.5 ps)
     - 761ca70
     - placement, global route
     - 0.0
     - 0.0
     - not timed
     - 0 (19,991 in the first pass)
     - not routed
     - 12,659 (synthesis)
   * - run18, compact trial B: west end 70 um, channels 33.81 um (before the repair -128.0 ps; floorplan check 5 misses)
     - 761ca70
     - placement, global route
     - -13.5
     - -18.9
     - not timed
     - 0 (18,250 in the first pass)
     - not routed
     - 12,659 (synthesis)
   * - run18, compact trial C: west end 95 um, channels 27.56 um (before the repair -145.6 ps)
     - 761ca70
     - placement, global route
     - 0.0
     - 0.0
     - not timed
     - 0 (13,327 in the first pass)
     - not routed
     - 12,659 (synthesis)
   * - run19, compact derivative to GDS, first sign-off: electrical failed (scan_mode net slew 0.347 ns at 13 pins)
     - 2258f21
     - final, views, sign-off
     - +15.3
     - 0
     - +9.1 (FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 15,485
   * - run19, release 2.1 compact derivative after the ECO stage's slew repair: SIGNOFF PASS (tsu_compact, 38,614 um2)
     - e6f1e29
     - final, views, sign-off
     - +15.3
     - 0
     - +9.1 (FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 15,485
   * - run20, release run of release 2.1 from a clean clone of 60cbdc4: SIGNOFF PASS of tsu, tsu_1200 and tsu_compact under the release bars, every own check of both layouts, both final DEFs as recorded
     - 60cbdc4
     - final, views, sign-off
     - +15.3 (compact)
     - 0
     - +9.1 (FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 15,485 (compact), 15,522 (release 2.0)
   * - run21, release 2.0's outline with the core reset mend and four select copies, pins from the pin placer: the pins moved (check-pin-table fails)
     - 3bd9f99
     - final (flow)
     - +1.9 (flow)
     - 0
     - +8.8 (FF, flow)
     - 0
     - 0 router markers
     - 15,549 (flow)
   * - run21, release 2.0's outline with pins from release 2.0's table: global routes -59.1 ps after the repair, stopped at the gate to detailed routing
     - d233121
     - global route
     - -59.1 (flow)
     - -629.6 (flow)
     - +9.0 (FF, flow)
     - 0
     - not routed
     - 15,487 (flow)
   * - run21, release 2.2 in release 2.0's outline, second setup repair on the global routes: SIGNOFF PASS (tsu, tsu_1200), every own check
     - ddf2ed8
     - final, views, sign-off
     - +14.8 at 0.833 ns, +124.8 at 0.943 ns
     - 0
     - +10.3 (FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 15,576
   * - run21, release 2.2 compact layout: SIGNOFF PASS (tsu_compact), every own check
     - ddf2ed8
     - final, views, sign-off
     - +11.1
     - 0
     - +10.3 (FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 15,452
   * - run22, release run of release 2.2 from a clean clone of be76cd5: both final DEFs as recorded, SIGNOFF PASS of tsu_1200 and tsu_compact under the release bars and every own check of both layouts; tsu killed for want of memory beside CI, then SIGNOFF PASS under the release bars alone
     - be76cd5
     - final, views, sign-off
     - +14.8 (tsu_1200), +11.1 (compact)
     - 0
     - +10.3 (FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 15,576, 15,452 (compact)
