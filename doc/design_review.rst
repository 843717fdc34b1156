Fibrolite-TSU design review
===========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second review of the plan added the
cases R1 to R5. The plan's section on spare cells and metal-only changes,
added for release 1.3, was reviewed once on its own in the same way (DR16
to DR18), and so was the section on the 1.2 GHz speed grade for release 2.0
(DR19 to DR22), and the section on the compact derivative for release 2.1
(DR23 to DR27). The project added its own findings (P1 onwards) while the
design was built; those still open are marked so. Each row gives the failing case, its severity, the fix and
the test or run that covers it. Test names are runs of the top-level
testbench (``+test=NAME``); runs are records under runs/.

Where the plan and the requirements disagree, the requirements win. The only
such point found is the macro orientation (R4): the plan let global route
choose R90, which the process forbids.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - All 64 tags held and a triangle waiting; a release frees the tag
       about four cycles before the waiting triangle's shared write, which
       lands ahead of the reader's shared reads.
     - serious
     - The descriptor carries the tag; the tag count is loaded with the
       triangle's eye-regions and lowered only by shared-bank releases.
     - test ``alloc``
   * - DR2
     - Boundaries at 600 and 1400 on a 2000 x 2000 view: the triangle
       (0,0), (2000,0), (2000,2000) covers six regions per eye but its box
       spans nine.
     - serious
     - Exact coverage by the edge functions at the clipped corners, done
       before the last beat is accepted.
     - tests ``regions``, ``workload``
   * - DR3
     - det = 2^24 + 1 is rounded to 2^24 before inversion, giving an error
       of one ulp in about a quarter of large determinants.
     - serious
     - The reciprocal takes the exact 35-bit determinant and rounds once.
     - reciprocal unit test; test ``degenerate``
   * - DR4
     - Eye 0 collinear, eye 1 not: dropping eye 0 moved eye 1's first
       descriptor, so the latency was no longer constant.
     - serious
     - Each eye is dropped alone and the survivor takes the first-eye
       slots.
     - test ``degenerate`` (plane latency asserted on every triangle)
   * - DR5
     - An APB write or presetn near a frame token lets the core copy a mix
       of old and new bits.
     - serious
     - A held copy, frozen while the request is high; presetn withdraws the
       request but never clears the held copy.
     - test ``apb_phases``; sign-off crossings check
   * - DR6
     - A 9+9-region triangle is still read when a one-triangle frame's
       token reloads its set.
     - serious
     - Two active sets with in-flight counts; the copy waits until the
       target set is empty.
     - test ``frames``
   * - DR7
     - rst_n after beat 2 shifts all later triangles by three beats, and a
       read accepted just before the reset loses its response.
     - serious
     - in_first on every first beat and beats dropped until one comes; the
       core reset drains accepted reads before it clears.
     - test ``resets``
   * - DR8
     - Double or stray releases push an entry twice onto a free list.
     - serious
     - Allocated bits in flops; a release of a free entry or of a tag at
       zero is ignored and counted.
     - test ``alloc``
   * - DR9
     - 7,000 um2 for 52,000 cells underestimates the scan-flop area; the
       outline would start at 61%.
     - serious
     - The outline comes from the first synthesis with every flop counted
       as its scan flop.
     - run 01 (first-synthesis count and outline)
   * - DR10
     - A separate write stage is about 280 ps against FMA stages of 530 ps
       or more.
     - moderate
     - Gather registers beside the macros load from the last FMA stage; the
       latency is the schedule's own.
     - stage report (scripts/stage_report.tcl) on the routed layout; three side stages still thin, see P7
   * - DR11
     - One operand select drives 32 loads in one lane.
     - moderate
     - One-hot selects registered per lane and per 16-bit half.
     - broadcast fanout report on the routed layout
   * - DR12
     - Macro hold of 50 ps plus uncertainty against 39 to 57 ps of
       clock-to-output at FF from registers beside the macro.
     - moderate
     - Macro clock pins hung on the tree about 30 ps early.
     - FF hold after the clock tree and sign-off slack (run 02)
   * - DR13
     - 521 macro pins on one 46.8 um edge with M1 to M4 blocked on both
       sides of a 12 um channel.
     - moderate
     - Wider channels, and mirrored pairs that share a channel, compared at
       global route.
     - run 01 (R0 against mirrored pairs at global route)
   * - DR14
     - Port registers far from the mean clock arrival miss the port skew
       bound, and a gated port register adds latency.
     - moderate
     - Port registers ungated and at their pins; a tree built to an
       insertion-delay target.
     - sign-off clocks check (run 02); 843 port registers are still gated, see P8
   * - DR15
     - A read that meets a bank write answers in 6 cycles.
     - moderate
     - A bank conflict is any other access to the macro in that cycle,
       writes included.
     - test ``reads`` (FIGURE read_latency from reads without a conflict)
   * - DR16
     - FIRST taken from the sequencer's job history: triangle A (one region
       per eye) sends its descriptors at c0+39 and c0+48, but triangle B is
       accepted at c0+36, so a flag taken at acceptance marks A's second
       descriptor as first. A spare flop without reset, left at 0 by a core
       reset after A's first descriptor, leaves the next triangle without
       FIRST.
     - serious
     - One state bit, ``first_pending``, set by a core reset or pipeline
       clear and by a closing descriptor, cleared by any other descriptor,
       loaded into bit 220 and written as one register, cleared through its
       D logic. LAST is the existing last-job flag into the kept
       ``desc_data[219]`` register.
     - test ``flags`` (core reset mid-triangle, one-eye and dropped
       triangles, a triangle accepted while the last one's descriptors
       leave), with two and three lanes and from a random start in the
       sign-off bench; both faults as mutants that the bench must fail on
       (make test-mutant-first-reset, make test-mutant-first-accept); ECO
       sign-off gatesim from random starts (release 1.3.1, run 14)
   * - DR17
     - An ECO started from the routed database, or run through the repair
       and fill steps, lacks or moves cells that the base masks hold, and a
       rebuild at another thread count gives another base.
     - serious
     - The ECO is a stage of its own after the base's final stage, with no
       repair and no fill, and stops unless the base's DEF has the sha256
       of the release 1.3 record.
     - ECO sign-off frozen and goals (cells added, removed, resized and
       moved all zero, run 14); the hash check seen to stop on a changed
       base (make eco-faults)
   * - DR18
     - The router's incremental pass reroutes neighbour nets and clock
       trunks, which neither base_layers nor clock_tree compares, and moves
       the bank clock lead and the port register arrivals that no cell may
       then repair.
     - serious
     - Only the ECO's nets are routed, every other net held as special
       wiring in a scratch session, and their wires spliced back. Layers
       M1, V7, M8, V8 and M9 are frozen.
     - ECO sign-off nets_rerouted and frozen layers (run 14); the GDS
       comparison by layer and the DEF wiring comparison of every net
       (run 14)
   * - DR19
     - A spare NAND2 30 um away, wired into a sequencer path that closed at
       +15 ps at 0.833 ns, adds about 50 ps: +75 ps at 0.943 ns and -35 ps
       at 0.833 ns, so an ECO configuration at 0.943 ns alone passes it,
       and no resizing may repair it.
     - serious
     - A metal-only change on the release 2.0 base has an ECO configuration
       at each period, with the same [frozen] table and goals, and both
       must pass (specification, Metal-only changes).
     - both ECO configurations in the next metal-only change's make
       signoff; not run yet, since no change has been made on the 2.0 base.
       The base's two configurations pass on the release 2.0 layout
       (run 17), and eco/base_layout.sha256 holds its final DEF
   * - DR20
     - The bench's clock comes from the design file, while the power check
       wants the SDC's period within 1%, so one workload period fails the
       power check, and with it the drop check, of one of the two
       configurations.
     - serious
     - Each configuration runs the workload with ``clk`` at its own period:
       tsu at the design file's 0.943 ns, tsu_1200 with ``+clk_ns=0.833``,
       which the bench takes ahead of the design file's period.
     - the power check of tsu_1200 on the placed layout of the frozen RTL
       (run 15); the power and ir checks of both configurations on the
       release 2.0 layout (run 17: 54.49 mW at 0.943 ns, 61.45 mW at
       0.833 ns, each workload at its own period)
   * - DR21
     - The 5 mW for an SRAM accessed every cycle is a figure at 1.06 GHz. At
       1.2 GHz it is 5.66 mW, so a fixed 5 mW leaves out 4.6 mW of the seven
       macros and a grid that reads 2.8% would be near 3.03%.
     - moderate
     - The grade's locked limits (signoff/tsu_1200.limits.toml) add 5.66 mW
       for each macro.
     - the ir check of tsu_1200 on the release 2.0 layout (run 17: 12.5 mV,
       1.79%, with 5.66 mW for each macro)
   * - DR22
     - The plan charged one cycle of plane latency for each added stage,
       which with a five-stage FMA leaves no room for a deeper reciprocal,
       and overstated the ranks' deficit.
     - moderate
     - The specification's latency budget comes from a search of the offset
       patterns (scripts/schedule_search.py): with four FMA stages the
       latency is 39 plus the reciprocal's extra cycles, and five would
       cost six cycles. Release 2.0 keeps four FMA stages, adds one cycle
       by registering the acceptance and gives it to the reciprocal, for
       40 cycles. Only the ranks and paths over the period were changed.
     - make schedule (its self-test seen to fail on broken copies); every
       bench run with plane latency 40 and 37 (two and three lanes); the
       stage report at placement at 0.833 ns (run 15) and of the routed
       layout (run 17, every rank within 118.3 ps of the slowest)
   * - DR23
     - The outline was sized from release 2.0's cell area with plain flops
       (12,659 um2). The outline step counts each of the 19,640 flops as
       its scan flop (14,091 um2), so 62% needs 39,859 um2, and the example
       432.000 x 86.400 um starts at 66% with its macro row at 39.42 um,
       off the M4 track grid.
     - serious
     - The outline is sized on the outline step's basis at 64% with the
       macro row on a row and on a multiple of 2.16 um:
       438.696 x 88.020 um, 38,614.0 um2, macro row at 41.040 um
       (flow/tsu/outline_compact.mk).
     - ``make outline TSU_UTILIZATION=0.64``; the floorplan check on the
       variant's placement and final DEF (runs 18 and 19); the sign-off
       command's die area of 38,614.0 um2 against the 40,000 um2 limit
       (run 19)
   * - DR24
     - The density was taken over all the area outside the macros. Over
       the rows open to logic, release 2.0's 15,522 um2 of final cells is
       76% in 432 x 86.4 um against 59.7% in release 2.0, and the
       utilization over the core would reach 71%, past the floorplan
       check's target plus 8 points.
     - serious
     - The larger outline of DR23 and the variant's own utilization target
       (64%) in its floorplan check.
     - the floorplan check on the variant's final DEF (run 19: 68.6% over
       the core against 64% + 8; 72.7% of the 21,290 um2 of open rows)
   * - DR25
     - With the macro row fixed, the west end and four channels share
       about 207 um, so an 85 um west end leaves channels of about 30 um
       against 40.3 um, and two facing macros bring 1,042 M4 pins that
       leave south through them.
     - serious
     - The west end and channel width were chosen from trial placements and
       global routes of three floorplans (west end 70, 85 and 95 um).
     - run 18 (overflow, heat map by region, placed timing by rank and the
       fanout report of each trial: 85 um with 30.06 um channels chosen);
       run 19 (global route without overflow, detailed route with no
       router marker)
   * - DR26
     - The pin placer orders pins by connectivity, so the derivative would
       not keep release 2.0's pin order.
     - serious
     - The variant places its pins in the order of release 2.0's pin table
       (written from its final DEF), mapped between the macros' edges.
     - ``make check-pin-order`` (in the variant's floorplan check: 260,
       797 and 101 pins in the same order on the west, south and north
       edges) and ``make check-pin-order-bad`` (fails on a swapped pair on
       each edge); ``make check-pin-table`` (run 19)
   * - DR27
     - The plan gave the drop in % of the sign-off command's 0.70 V. At
       the SS supply of 0.63 V the same mV are a larger share, and the band
       is denser than the average.
     - moderate
     - The drop is stated in mV, in % of 0.70 V and of 0.63 V, and by
       region from the drop map.
     - the ir check of tsu_compact and scripts/ir_regions.py in ``make
       handoff-reports`` (run 19)
   * - R1
     - A triangle with area but no covered region reserves a tag with a
       count of zero that nobody releases; 64 of them hang the input.
     - serious
     - An eye that covers no region is dropped like a zero-area eye; with
       no kept eye nothing is reserved and the set count is closed.
     - test ``degenerate``
   * - R2
     - A later triangle with only its second eye could overtake an earlier
       triangle's descriptors in that eye.
     - serious
     - Jobs issue in triangle order, so descriptors leave in triangle order
       in each eye.
     - test ``degenerate`` (order checked per eye)
   * - R3
     - After a core reset alone, a stale release frees a new triangle's
       entry.
     - serious
     - The interface states that a core reset voids every earlier
       descriptor and that readers are reset with the core. The unit cannot
       detect a stale release of an allocated entry.
     - interface rule; not testable at the block
   * - R4
     - The R90 option passes sign-off but turns the macro's devices across
       those of the cells, which the FinFET process forbids.
     - serious
     - R90 removed; only R0 and mirrored orientations are compared, and the
       floorplan check rejects any 90-degree turn.
     - floorplan check (seen to fail on an R90 macro)
   * - R5
     - After a core reset the active set is undefined while the APB side
       shows it applied.
     - moderate
     - A core reset invalidates both sets (STATUS.SET_VALID low);
       triangles are dropped until a commit is applied at a frame token.
     - test ``resets``
   * - P1
     - With the region's upper edges inclusive, a triangle touching a
       region only at its far corner was charged for it: the DR2 triangle
       gave eight regions.
     - serious
     - Clipped corners stop at the last 12.4 position inside the region.
     - test ``regions``; edge unit test
   * - P2
     - The plane path ran on through the 20-cycle read drain of a core
       reset, so descriptors of voided triangles left after rst_n rose.
     - serious
     - The input stage and plane path clear as soon as the reset is seen.
     - test ``resets``
   * - P3
     - The core reset controller had no reset of its own: a four-state
       netlist run left every core ready unknown.
     - moderate
     - The sequence is a history of the synchronized request; power-up
       needs 26 cycles of rst_n.
     - four-state reset check (make reset-xcheck)
   * - P4
     - The reset synchronizer's scan bypass let the raw presetn reach clock
       gate enables.
     - moderate
     - Scan mode holds the internal resets off instead.
     - sign-off crossings check
   * - P5
     - A read delayed by a lost conflict also delays the later reads of its
       port, which the first interface text did not say.
     - minor
     - The interface states the head-of-line rule; the bench predicts every
       read's latency.
     - test ``reads``
   * - P6
     - The reciprocal input select drove 47 loads.
     - moderate
     - Select copies, one per slice of the determinant; four since the
       loads behind buffers count as well (P49).
     - broadcast fanout report
   * - P7
     - The plane path's stages were uneven on the routed layout of run 02:
       the reciprocal's rounding stage, the triangle context, the broadcast,
       select and descriptor registers lay 311 to 483 ps below the slowest
       stage (769 ps), against 189 ps.
     - moderate, open
     - Logic moved between ranks, none added. The reciprocal's quotient
       steps are spread evenly over its twelve stages. The subtractors'
       rounding loads the delta registers straight (one rank of 256 flops
       fewer), and the edge unit's FP32 conversions lie in the context's
       load path (384 flops fewer). The one-hot selects only steer the
       datapath and are left out of the check, with the reason in the
       specification (Stage balance). The broadcast and descriptor
       registers still carry values without arithmetic of their own and
       stay below the limit.
     - stage report on the routed layout (runs 02 and 05), listed in
       signoff/pending while open
   * - P8
     - 843 of 1,156 port registers were behind clock gates, against the
       plan's ungated port registers.
     - moderate
     - Every port register of the ``clk`` interfaces runs on the ungated
       clock, loading every cycle or holding by a mux. The APB shadow
       registers keep their gates, with the reason in the specification
       (Units).
     - clock stage's gated port register list (run 05); sign-off clocks
       check
   * - P9
     - The design had 83,800 cells against about 52,000 planned.
     - moderate
     - Two lanes, the accepted value nearest the plan, are the default
       with a schedule of their own (job interval 9, plane latency 40, then
       39 once the descriptor loads with the last results).
       The specification's planned size is now the synthesized 78,305
       cells, with a table by unit.
     - bench runs ``workload`` and ``regions`` (FIGURE lanes 2), the three
       lanes' bench (make test-bench-lanes3), run 05
   * - P10
     - Gate-level runs from a random start judged read responses that the
       read pipeline drains from its power-up state during the first reset.
     - moderate
     - The interface calls outputs undefined until the power-up reset has
       ended; the bench waits for it and starts its variables explicitly.
     - sign-off gatesim (run 03)
   * - P11
     - Beat 1 waits one cycle after every frame token with a commit
       pending, also when the target set is already empty.
     - minor
     - The interface states the one-cycle wait for the copy.
     - test ``tokens``
   * - P12
     - About 10,200 hold buffers in run 04's layout, 7,693 of them on scan
       paths: the chains were stitched after global placement, before the
       tree, so neighbours in a chain hung on leaves of different delay.
     - moderate
     - The chains are stitched after the clock tree in the order of its
       leaves, and the bank clock pins tap the tree near their banks.
     - hold buffer report by path class (run 05)
   * - P13
     - The fanout report gave one line per group, without the clones or
       their slack before cloning.
     - minor
     - Every broadcast register is listed with its clones, loads and slack,
       before cloning from a placed trial with the clones merged and after
       on the routed layout.
     - fanout report (run 05)
   * - P14
     - The resets had not been tried at exactly their minimum lengths, nor
       in each cycle of the commit and status transfers.
     - moderate
     - Test only: power-up at exactly 26 cycles from a random start, then
       195 resets of exactly 4 cycles of their own clock, swept over both
       transfers, each followed by an access in its first cycle.
     - test ``reset_min``
   * - P15
     - A macro enabled in an idle cycle went unnoticed (mutant of
       ``access[3]`` survived), and the input stage's count mutant
       ``pin_count == 5`` survived.
     - minor
     - The interface states when each macro is enabled, and the bench
       checks every macro's pins each cycle. The count mutant is proved
       equivalent.
     - tests ``apb`` and ``reads`` (macro trace), make test-formal
   * - P16
     - Run 06's mutant draw left two survivors: the read port's head
       register loading whenever the head is free (``accept`` stuck at 1
       in ``head_load``), and the broadcast registers' clock gate enable
       inverted.
     - minor
     - The head-load mutant is proved equivalent: every reader of the head
       registers is masked while the head is empty. The gate mutant is
       proved equivalent with two lanes: every lane operand of the plane
       path is equal, with the FMAs and the reciprocal cut at their pins,
       the acceptance modelled, the committed region sets modelled by a
       rule read from their RTL (not proved), and each data word one bit
       repeated, because the broadcast path moves bits only in place.
       With three lanes the mutant changes the lanes' operands, and every
       run of the three-lane bench fails on it.
     - make test-formal (head load, early gate); make test-mutant-lanes3;
       sign-off mutants (run 07)
   * - P17
     - The stage report of run 07 judged the broadcast registers and the
       descriptor register as groups of their own (231.7 and 393.9 ps
       below the slowest stage), split the FMA's operand rank by register
       name and left the operand selects out. The descriptor register
       loaded in a step that held nothing but its select.
     - moderate
     - A rank is every register that one stage of logic reads, with a
       table of every rank in the specification, and the report fails on a
       register in no rank. The descriptor loads with the last results
       (plane latency 39). The subtractor forms its exponent and finishes
       its leading-zero count in the rounding stage. The reciprocal's
       trials (parallel steps, a synthesis margin) did not lower the top
       of the window and were not kept.
     - stage report by rank (runs 08, 09 and 10); runs ``workload`` and
       ``reads`` (latency and the read against the write); record of the
       reciprocal trials
   * - P18
     - The SS model asked 6.5 ps more setup on ``rd1_req_valid`` and
       8.6 ps more hold on ``apb_paddr[0]`` than flat timing, and the check
       compared one bit of each bus.
     - minor
     - The router times gate inputs that carry one signal as switching
       together, and the model writer kept its figures. The views are
       written with that off, so they follow the sign-off timing. The check
       covers every port bit of every interface at SS and FF against 2 ps,
       derived in the specification (Timing models).
     - make view-check (record of the rewritten models, runs 09 and 10)
   * - P19
     - A report target started with another thread count re-synthesized
       and redid the layout, because the thread count is part of the
       synthesis stamp.
     - minor
     - The thread count of every stamped stage is set in one place. Report,
       view and picture targets check the stamps of the stages they read
       and stop with the stage's name when one is stale.
     - make slvt-final and view-check on a stale stage (README, building)
   * - P20
     - The workload power of release 1.1 was 77.1 mW, of which 20.0 mW
       was the seven macros' clock pins. The macro's Liberty charges
       1.345 pJ on every clock edge, enabled or not, while each macro is
       accessed in 5 to 8% of cycles.
     - moderate
     - Each macro's clock runs through a clock gate of its own, enabled by
       the bank's registered chip enable, with the test enable in scan
       shift. The gate is an ICGx8DC beside the macro pin, and the clock
       stage hangs it on the register tree so that the macro pin keeps its
       lead over the bank's registers. The saving rests on the macro's
       Liberty alone.
     - sign-off power, clocks and slack (runs 11 and 12); bench macro
       trace; four-state reset check; power budget by cause
   * - P21
     - In release 1.1, 6,427 registers ran on the free clock (9.2 mW),
       among them the reciprocal's eleven ranks, the edge multipliers and
       the subtractors, whose data changes in 0.3 to 8% of cycles.
     - moderate
     - The reciprocal's ranks load behind a gate each, opened by a valid
       bit that runs with the determinant. The multipliers' operand and
       carry-save ranks and the subtractors' two ranks load only for data
       that a register reads. The FMA's ranks and the port registers are
       left on the free clock (specification, Power).
     - make test-formal (rank gates of the reciprocal and of the input
       stage); sign-off power (runs 11 and 12)
   * - P22
     - Release 1.1's worst setup path (``rd1_req_valid`` into the read
       port's skid register, +8.0 ps) carried four hold buffers, placed at
       the register's D pin for the request data's short path.
     - minor
     - Hold repair keeps 40 ps of setup slack at each pin that it pads, so
       the buffers go on the data inputs' own branches.
     - run 11 (paths within 60 ps of failing with a hold buffer: 10, then
       none); sign-off slack (run 12)
   * - P23
     - Two GDS merges of one DEF differed, and ``make -n`` rewrote the
       stamps of stages whose inputs had changed.
     - minor
     - The merge writes zero dates into the library and cell records, so
       one DEF gives one GDS. Under ``make -n`` the stamps are compared and
       never written.
     - two merges of run 10's DEF (one sha256); tests/check_dry_run.sh
   * - P24
     - Release 1.2 had no spare cells, so any change after its base layers
       were fixed needed a new mask set.
     - moderate
     - 780 spares in 52 clusters on a 24 um grid, every type in each, with
       tied inputs, open outputs and two scan flops on the free trees
       (specification, Spare cells).
     - spare report on the final layout, in make signoff (run 13: reach
       25.2 um at most)
   * - P25
     - Spares placed by hand or before placement would be moved, buffered,
       resized or left off the tree and the chains by later stages.
     - moderate
     - A stage after placement fixes the spares in place and marks the
       gates, ties and tie nets for repair to leave alone. Flops take the
       clock port's net before the tree and join the chains.
     - spare report (types and counts by cluster, ties, open outputs, free
       tree, chain order), seen to fail on a removed spare and on a flop
       behind a clock gate (make spare-report-bad, run 13)
   * - P26
     - The rank gate proofs read their reference RTL with ``git show``, so
       an archive of a release without history failed make test.
     - minor
     - The reference files are committed with their generator; the proofs
       read them, and a CI step compares them with the commit.
     - make test in an archive of the tree without .git (passed); make
       test-reference, seen to fail on a changed reference file
   * - P27
     - Release 1.3 must keep every target with 780 more cells and 104 more
       clock sinks.
     - minor
     - The spares are not part of the planned size. Synthesis and the
       outline are unchanged.
     - run 13 (make signoff from a clean checkout, record and release
       runs; the base DEF rebuilt twice with one sha256)
   * - P28
     - The rasterizer needs a triangle's first and last descriptor, which
       release 1.3 does not mark.
     - moderate
     - Release 1.3.1 sets LAST (bit 219) and FIRST (bit 220) by a patch in
       eco/ that make applies to a copy of the frozen sources, with the
       model and the regenerated cases.
     - make check-case-flags (the cases against release 1.3's, seen to
       fail on another bit changed); test ``flags``, which failed on
       release 1.3's RTL (release 1.3.1, make eco-test at e48cc07)
   * - P29
     - A functional change on a released layout must reuse its cells and
       masks below V1 and above V6.
     - serious
     - The ECO stage maps the patch's logic onto the nearest spares,
       reroutes only its own nets and compares the GDS with the base by
       layer.
     - ECO stage checks on bad inputs (make eco-faults); run 14
   * - P30
     - The ECO must be judged by the same limits as the base, with the
       layout held to the base.
     - moderate
     - signoff/tsu_eco.toml includes the same limits and the shared
       configuration, takes the patched RTL and bench, and adds the
       [frozen] table and the ECO's goals.
     - ECO sign-off (run 14)
   * - P31
     - The flags' paths and their neighbours must close at SS and FF with
       no cell added.
     - moderate
     - Spares chosen near the mean place of the pins they join, so no net
       runs longer than about 100 um and no spare buffer is needed.
     - ECO sign-off slack and port budgets, ECO own checks (run 14)
   * - P32
     - Chip integration needs the ECO's views and the rules for the next
       metal-only change.
     - minor
     - Views, hand-off reports and picture from the ECO layout; the
       integration notes give the flags, the spare inventory and the
       procedure.
     - run 14 (view model check on the ECO views)
   * - P33
     - The sign-off mutant draw of release 1.3 left one survivor on the
       top-level testbench: the reciprocal's ``valid_stage`` reset value
       with bit 1 of its constant set, so that the second valid bit is
       set in reset. The top-level testbench cannot
       catch it, because no port of the block shows it. The valid bits
       shift beside the ranks, each one opening the clock gate of the rank
       after it, and the last one is ``result_valid``. With one bit set in
       reset, that rank reloads from the rank before it while reset is
       held, and after reset one extra valid bit runs to the end, reloading
       each later rank once and raising ``result_valid`` once. Nothing
       takes ``recip_rdet`` then, because every taker is timed by a job in
       the sequencer's history, which reset empties. A later determinant's
       valid bit keeps its distance behind the extra one and reloads every
       rank it passes, so the result it leaves is the one without the
       mutant, whatever the reset's timing or the start state.
       ``result_valid`` feeds only the assertion that ``recip_rdet`` is
       taken with it, which an extra pulse cannot fire. The argument holds
       for any bit and any depth of the reciprocal. It is read from the RTL
       and not proved.
     - minor
     - None in the design. The reciprocal unit testbench, where
       ``result_valid`` is a port, fails on the mutant. The top-level
       testbench keeps it as a miss.
     - make test-mutant-recip-valid. The top-level testbench passes on
       the mutant in every run from the zero start and in ``reset_min``,
       ``resets`` and ``flags`` from five random starts each.
   * - P34
     - The descriptor flags live only in the release 1.3.1 patch, while
       release 2.0 changes the RTL underneath it.
     - moderate
     - The flags are in the RTL, model and bench, the bench cases are
       regenerated by their generator, and the patch and its configuration
       leave the mainline.
     - make check-case-flags (the cases differ from release 1.3's only in
       bits 220:219, seen to fail on bit 218); the ``flags`` run; the plane
       unit bench with the flags in its vectors
   * - P35
     - DR16's two faults (``first_pending`` without its reset, FIRST set at
       acceptance) were shown caught only by hand.
     - minor
     - Each is a patch on a copy of rtl/, and the bench must fail on it.
     - make test-mutant-first-reset and test-mutant-first-accept, each
       seen to fail when its patch changes nothing that matters
   * - P36
     - At 0.833 ns the stream's valid chose the job and loaded the job
       records in its own cycle (-206.7 ps before the placement's repair).
     - serious
     - The last beat is accepted a phase earlier and the sequencer chooses
       from the registered ``accepted`` flag, which also loads the triangle
       context with the tag captured at acceptance. The first job starts at
       c0+2 and the reciprocal takes the cycle as its 13th stage.
     - every bench run at plane latency 40; the input stage unit bench
       (``accepted`` one cycle after ``accept``, every field held, seen to
       fail with ``accepted`` held low); the early gate proof with the
       registered acceptance; run 15
   * - P37
     - At 0.833 ns the reciprocal, FMA, edge unit, allocator, region set
       and attribute unit paths were over the period (run 15, first trial).
     - serious
     - Each fixed at its cause in the RTL: 13 reciprocal stages of two
       quotient bits, FMA stage 2 in segments, carry-save and parallel
       prefix sums in the edge unit and subtractors, registered error
       pulses and parallel free-count increments.
     - reciprocal and FMA unit vectors, the rank gate proofs, every bench
       run with two and three lanes; run 15 (placed -16.3 ps after repair,
       every rank within 60.3 ps of the slowest)
   * - P38
     - One functional SDC must serve two periods on one layout.
     - minor
     - The SDC takes the period from ``PERIOD``, which each configuration
       and the flow set, and stops when it is unset.
     - early checks of both configurations in CI; the SDC's stop seen when
       a report ran without ``PERIOD``
   * - P39
     - Release 2.0 is signed off at two periods. A layout built at
       0.943 ns would leave the grade to luck, and one layout for each
       grade would double the hand-off and the base of every later
       metal-only change.
     - serious
     - One layout is built with ``clk`` at 0.833 ns, with the spares of
       release 1.3, the clock tree, scan chains, the hold ECO stage, fill,
       GDS and views, and both configurations judge it. Its final DEF
       sha256 is kept in eco/base_layout.sha256.
     - run 17: signoff/tsu.toml and signoff/tsu_1200.toml both SIGNOFF PASS
       on the one layout, the spare report, and the DEF rebuilt with the
       same sha256 in a clean clone
   * - P40
     - At 0.833 ns one ``rdet`` register fed both lanes' b muxes and both
       eye captures, and it was the worst path left at placement
       (-16.3 ps, run 15).
     - moderate
     - Each lane reads its own copy of ``rdet``, loaded from the same
       rounded result, and ``rdet`` keeps the eye captures. Only the copy
       was added after the freeze, for that report.
     - run 16 (+43.7 ps on the worst rdet path at placement); the fanout
       report of run 17 (3 loads, +189.6 ps routed, -100.2 ps merged); the
       reciprocal rank gate proof with both copies; every bench run
   * - P41
     - The positions' FP32 conversion in the context's load path was
       -105.5 ps before the placement's repair (run 15) and might have
       stayed over the period after routing.
     - moderate
     - None. After routing it is not among the worst paths (the context
       rank has 78.3 ps below the slowest), so it stays unregistered and
       the input stage keeps its proven cycle timing.
     - the slack check of both configurations and the stage report
       (run 17)
   * - P42
     - Scan, reset, balance, fanout, SLVT, models, spares, equivalence and
       the ECO stage's checks were last run on release 1.3's layout, and
       the ECO checks never on release 2.0's.
     - moderate
     - ``make signoff`` runs every own check on the release 2.0 layout,
       with equivalence of the final netlist added to them.
     - run 17 (``make own-checks``: every check passed, ``make
       eco-faults`` with each bad input seen to fail)
   * - P43
     - The reciprocal's stage 2 shortcut, the edge unit's prefix adders and
       float conversion, and the FMA's sticky bit were checked only in
       runs that were not kept.
     - minor
     - Proofs of the shortcut, the adders and the sticky mutants, and every
       input of the conversion in the simulator, each with bad changes
       that it must catch.
     - make test-recip-stage2, test-adders, test-edge-float and
       test-fma-sticky, and their -bad targets, in make test
   * - P44
     - Timing views written with several corners loaded give the fast view
       the slow corner's clock-to-output, which hides hold misses at the
       top.
     - serious
     - Each corner's Liberty view and SPEF is written in a session with
       that corner alone loaded (``make views``).
     - make view-check on the release 2.0 views (run 17): 0 of 2,304
       figures outside 2 ps at FF and at SS
   * - P45
     - The inverted ``scan_mode`` net is constant in both modes, so the
       repair leaves its slew alone, while sign-off holds every pin to the
       limit: in the compact layout it reached 0.347 ns at 13 pins against
       0.32 ns.
     - serious
     - The ECO stage repairs the nets of the ports in TSU_ECO_SLEW_PORTS
       once more with their case analysis removed; the compact variant
       names ``scan_mode``. Release 2.0's layout passed without it and keeps
       its DEF.
     - the electrical check of tsu_compact (run 19: failed on the first
       layout, passed after the change; 0.274 ns at those pins)
   * - P46
     - Pins placed by the project at the layer's minimum spacing (24 nm)
       from the grid's 0.12 um M5 straps: the spacing table asks 72 nm for
       that width, and the router left 15 markers at the south edge.
     - serious
     - Pins keep the spacing that the table gives for the strap's width.
     - run 19 (detailed route with no router marker)
   * - P47
     - The compact layout's hold ECO met its own 10 ps margin at FF on the
       flow's extraction (+10.2 ps), and the sign-off command reads +9.1 ps
       (``attributes0[57]`` to ``shared_base[57]`` in the attribute unit). A
       top that loses 4 to 6 ps of hold in flat timing keeps 3 to 5 ps.
     - minor
     - Release 2.1 kept it. Release 2.2's compact layout, with the same
       hold margin setting, has +10.3 ps at FF in sign-off; the flow's
       extraction can still read up to 1 ps more than sign-off's.
     - the slack check of tsu_compact (run 19: +9.1 ps at FF; run 21:
       +10.3 ps)
   * - P48
     - A core reset whose pin falls within 20 cycles of the previous
       reset's end: the clear tested the request now and 20 cycles ago
       only, so the read pipeline was cleared at once, with no drain, and
       every read accepted in the five cycles before the fall went
       unanswered (first reset of 10 cycles or more, second fall up to 16
       cycles after the readies rose).
     - serious
     - The clear without a drain needs the request high in each of the
       last 20 cycles, so every fall of ``rst_n`` drains the accepted
       reads first.
     - test ``resets`` (first resets of 10, 16 and 28 cycles, a 4-cycle
       second reset 0 to 20 cycles after the readies rise, every accepted
       read answered at t+5; fails without the fix, run 21)
   * - P49
     - The fanout report held only the pins on a broadcast register's own
       net to the limit of 24, so a buffered net was judged on its
       buffers: ``sel_recip_first[1]`` drove 18 pins and 25 loads behind
       them in both layouts of release 2.1.
     - moderate
     - The report holds the loads behind buffers and inverters to the
       limit as well; the select has four copies.
     - broadcast fanout report (fails on both layouts of release 2.1, passes
       on release 2.2's, run 21)
   * - P50
     - The pin placer orders pins by the netlist's connectivity, so a new
       netlist in release 2.0's outline moved release 2.0's west edge pins.
     - serious
     - Every layout places its pins from release 2.0's pin table, which on
       release 2.0's outline puts each pin where release 2.0 has it.
     - ``make check-pin-table`` (fails on the layout with placer pins,
       passes on release 2.2's, run 21)
   * - P51
     - The repair on global routes times the nets that it changes on
       estimates: a layout met setup by the repair's reckoning and missed
       it by 59.1 ps once those nets were routed again (an input wire of
       340 um), which the gate to detailed routing stopped.
     - moderate
     - A second setup repair runs on the repaired routes when they fail
       setup.
     - run 21 (0.0 ps at global route, +8.8 ps after detailed routing)
