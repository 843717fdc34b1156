Run 15: trial placement at 0.833 ns and RTL freeze of release 2.0
==================================================================

Release 2.0 closes the block with ``clk`` at 0.833 ns. We placed the release
1.3 RTL with the descriptor flags at the new period, listed every plane-path
rank and every control, read and port path over the period, fixed each at
its cause in the RTL and placed again after each change, until placed timing
at SS was within 5% of the period (worst setup slack of at least -42 ps) and
every plane-path rank lay within 166.6 ps of the slowest.

Every trial is ``make place`` at 8 threads (synthesis at SS with the period
of the build, floorplan with scan flops, global placement, repair and
detailed placement), with clock gates, 5% OCV (10% on the SRAMs) and 28 ps of
setup uncertainty in, and clocks ideal. The placement stage gained a setup
repair on placement wires in this run (commit 93a7fec), so each trial reports
the slack before that repair (build/place/timing_unrepaired.rpt) and after it
(timing_ss.rpt). We judge the RTL by the slack after repair, which is what the
clock tree stage starts from, and keep the slack before repair as the measure
of the RTL's own paths. The stage report is scripts/stage_report.tcl on the
placed DEF after repair, with its limit at 20% of the SDC's period. Figures
of trials made on branches come from those branches' records
(runs/recip_13_stages.rst, runs/fma_ranks.rst).

As a calibration, the release 1.3 RTL placed with ``clk`` at 0.943 ns had
-87.2 ps before repair and 0.0 ps after it, and that netlist ended at
+24.7 ps in sign-off (run 13).

First trial
-----------

Release 1.3's RTL with the flags (commit 7c2e4d7) missed 0.833 ns by
206.0 ps before repair (TNS -76,222 ps) and 63.6 ps after it (TNS -6,053 ps),
with 11.7% SLVT. The paths over the period before repair, by unit:

.. list-table:: Paths over the period, first trial, before repair
   :header-rows: 1

   * - start -> end
     - endpoints
     - worst (ps)
     - cause
   * - port ``in_valid`` -> sequencer
     - 25
     - -206.7
     - the stream's valid, through ``accept``, chose the job and loaded the
       job records in the same cycle (a priority mux and a fanout tree after
       380 ps of input delay)
   * - reciprocal -> reciprocal
     - 290
     - -186.8
     - three stages held a radix-4 and a radix-2 step, and ``rdet`` sat
       about 250 um from the stage before it, pulled toward the lanes
   * - reciprocal -> lanes 0 and 1
     - 433
     - -156.3
     - ``rdet`` broadcast to both lanes' operand selects and multipliers
   * - lane -> same lane
     - 107
     - -124.3
     - FMA stage 2 ended in a 26-bit add that synthesis built as a
       near-ripple chain, stage 1 clamped the shift distance before the
       shifter
   * - edge unit -> edge unit
     - 164
     - -108.0
     - multi-operand sums of the edge equations and coverage signs built as
       ripple adders
   * - read port 1 -> region sets
     - 1
     - -73.1
     - bank error pulses through a 16-bit saturating add into the error count
   * - allocator -> allocator
     - 6
     - -65.1
     - release checks in front of the 7-bit add and subtract of the free
       counts
   * - edge unit -> plane context
     - 23
     - -59.7
     - the FP32 conversion of the positions in the context's load path
   * - attribute unit -> attribute unit
     - 87
     - -57.5
     - the subtractors' first stage waited for the magnitude compare before
       alignment
   * - sequencer -> plane context
     - 6
     - -33.6
     - not traced
   * - edge unit -> reciprocal
     - 23
     - -30.6
     - determinant select and the reciprocal's first stage (leading-one
       detection and shift)
   * - input stage -> attribute unit
     - 2
     - -26.0
     - not traced
   * - port ``in_valid`` -> reciprocal
     - 1
     - -15.6
     - not traced
   * - lane 0 -> write stage
     - 10
     - -14.7
     - not traced

No path into or out of the read pipeline's registers was in the list, apart
from the error pulses of read port 1 into the region sets. After repair the stage report's slowest rank was ``fma_2`` at
788.3 ps, the reciprocal's ranks lay at 700 to 751 ps and ``fma_3`` at
640.8 ps (147.5 ps below). The report also failed on ``first_pending``, the
flags' new register, which no rank named; it now sits in the operands rank.

Fixes
-----

* Acceptance one cycle ahead of the job issue (commit 39a3ee6): the last beat
  is accepted in the phase before the last, and the sequencer chooses the job
  from the registered ``accepted`` flag, which also loads the triangle
  context with the tag captured at acceptance. The stream's valid now reaches
  only the reciprocal's valid bit and the ``accepted`` register. The first job
  starts at c0+2, so the plane latency grows by one cycle to 40, and the
  reciprocal gets that cycle as its 13th stage.
* Reciprocal in 13 stages with two quotient bits a stage
  (runs/recip_13_stages.rst).
* FMA stages rebalanced, stage 2 in five 15-bit segments with their carries
  joined in stage 3, stage 1's clamps after the shifter (runs/fma_ranks.rst).
* Edge unit sums as carry-save steps with a Kogge-Stone carry tree, the
  positions' FP32 conversion with the leading one found beside the negation,
  the region sets' error pulses registered before their count, the
  allocator's free-count increments formed beside the release checks, and the
  attribute subtractors aligning each operand by its own exponent difference
  (commits 17523aa to a01c8f2).

.. list-table:: Trial placements at 0.833 ns
   :header-rows: 1

   * - trial
     - commit
     - before repair WNS / TNS (ps)
     - after repair WNS / TNS (ps)
     - SLVT
     - slowest rank, lowest below it (ps)
   * - release 1.3 RTL with flags
     - 7c2e4d7
     - -206.0 / -76,222
     - -63.6 / -6,053
     - 11.7%
     - 788.3 (``fma_2``), 147.5
   * - reciprocal alone, 13 stages
     - ab51f43
     - -232.7 / -100,042
     - -35.3 / -2,665
     - 12.2%
     - see runs/recip_13_stages.rst
   * - FMA alone
     - 98dacd6
     - -107.2 / -28,007
     - 0.0 / 0
     - 16.3%
     - 703.8 (``recip_07``), 88.7
   * - edge and control paths alone
     - a01c8f2
     - -207.5 / -66,250
     - -29.6 / -531
     - 13.4%
     - passed
   * - registered acceptance and 13-stage reciprocal
     - 08febfc
     - -161.6 / -53,859
     - 0.0 / 0
     - 15.0%
     - 693.2 (``recip_04``), 59.6
   * - and the FMA
     - bf7a5e8
     - -47.5 / -772
     - 0.0 / 0
     - 12.8%
     - 700.3 (``recip_06``), 77.3
   * - and the edge and control paths (RTL freeze)
     - f464bfd
     - -105.5 / -10,437
     - -16.3 / -56
     - 10.7%
     - 688.8 (``recip_10``), 60.3

Ranks whose logic did not change moved by up to 76 ps between trials, and
slack before repair by 50 to 100 ps, because each netlist places
differently. A single trial therefore shows a change's direction, not its
exact gain. The edge and control fixes added about 4,600 cells.

Result at RTL freeze
--------------------

.. list-table:: Stage report of the frozen RTL, after the placement's repair
   :header-rows: 1

   * - rank
     - delay (ps)
     - below the slowest (ps)
   * - acceptance
     - 643.3
     - 45.5
   * - ``recip_01`` to ``recip_12``
     - 655.6 to 688.8
     - 0.0 to 33.2
   * - ``sub_1``, ``sub_2``
     - 679.4, 628.5
     - 9.5, 60.3
   * - ``fma_1`` to ``fma_3``
     - 657.7, 684.5, 668.7
     - 31.1, 4.3, 20.1
   * - operands
     - 655.1
     - 33.7
   * - outputs
     - 655.5
     - 33.4

::

    slowest rank 688.8 ps, limit 166.6 ps below it; 9413 plane-path registers in ranks
    STAGE BALANCE PASS
    wns max -16.3   tns max -55.9   (after repair)
    wns max -105.5  tns max -10436.9   (before repair)

The worst paths left after repair run from ``rdet`` to the first FMA stage of
lane 1 (10 endpoints, -16.3 ps) and lane 0 (4 endpoints, -4.2 ps): the
reciprocal's output is one register for both lanes and both eye captures, and
it is placed between them. Before repair the worst are the triangle
context's loads through the positions' FP32 conversion (-105.5 ps), the same
``rdet`` paths (-101.6 ps) and ``rdet``'s own D input (-94.1 ps).

.. list-table:: Targets at RTL freeze (commit f464bfd)
   :header-rows: 1

   * - target
     - result
     - source
   * - plane latency, constant, at most 46
     - 40 cycles every triangle (37 with three lanes)
     - bench, FIGURE plane_latency
   * - read latency, at most 5
     - 5 cycles
     - bench, FIGURE read_latency
   * - lane-cycles a stereo triangle and a further eye-region
     - 36 x 2 = 72 and 9 x 2 = 18 (24 x 3 and 6 x 3 with three lanes)
     - bench, FIGURE tri_cycles and region_cycles
   * - bench with two and three lanes
     - 12 of 12 runs each
     - make test
   * - coverage and mutants
     - 100% of 1,256 lines and 346 branches; 30 of 30 mutants, 20 of 20 in
       control logic (release 1.3: 100%, 100%, 29 of 30, 20 of 20)
     - ``signoff run signoff/tsu.toml --only design,bench,coverage,mutants``
   * - scan shift and four-state reset check on the placed netlist
     - 8 of 8 chains, 16 of 16 checks
     - make place-checks (CI placement, chains stitched)
   * - cells after synthesis
     - 84,991 (19,576 flops, 177 clock gates), two lanes
     - make count
   * - workload power at placement, planned at most 70 mW
     - 56.59 mW: 16.97 mW of cells and macros at TT and 39.62 mW of SRAM
       estimate, without the clock tree (3.69 mW at 1.06 GHz in run 13);
       an estimate
     - make placed-power
   * - SLVT share at placement
     - 10.7%
     - scripts/slvt_share.py on the placed netlist

The release 1.3 mutant that survived (the reciprocal's ``valid_stage``
reset) is not in this draw. It stays a listed miss of the top-level bench
(design review, P33).

The placed power takes the pin activity that the sign-off command's power
check writes when it runs the workload on the placed netlist with ``clk`` at
0.833 ns. The check itself stops at extraction, because the layout has no
routes, and its verdict is not used. scripts/placed_power.tcl reads that
activity for every one of the 394,302 pins, with placement wire estimates.

.. image:: run15_units.png

The picture shows the frozen RTL's placement by unit, macros outlined and no
wiring.

Clock tree and routing
----------------------

To see where closure will start, the clock tree stage (``make cts``: spare
cells, clock tree, scan chains, repair after the tree) and the routing stage
(``make route``: global route, repair on it, detailed route, fill) were run
once on the frozen RTL's placement. After the clock tree, with propagated
clocks, the flow's own timing reports:

::

    cts: setup wns ss       7.8 ps
    cts: hold wns ss       25.6 ps
    cts: hold wns ff       10.3 ps
    utilization 57.9% (target 53%)
    scan flops 19680, chained 19680

The SLVT share after the stage is 12.4%. After routing, on the router's
wires:

::

    route: global route after repair, overflow on 0 gcell edges, 17 s
    route: detailed route took 29 s
    route: 0 antenna violations
    route: 0 router markers after fill
    route: setup wns ss      12.8 ps
    route: hold wns ss       28.0 ps
    route: hold wns ff       10.5 ps
    route: utilization       58.5 %

The SLVT share after routing is 14.9%. These are flow figures, not the
sign-off command's: the hold ECO stage, the final GDS, the views and the
sign-off itself were not run.

CI (``bash .ci/run`` from a fresh clone with an empty HOME) passed 9 of 9
steps on commit db4d650 in 34 minutes: make test, the proof references, the
case check against release 1.3, the function checks of both configurations
(coverage and mutants in tsu's), placement, equivalence of the placed
netlist, the early checks of both configurations and the floorplan check.

Not run
-------

No hold ECO stage, final layout or sign-off was run on the frozen RTL.
Closure follows once the release 2.0 bench is locked. The fanout report of
the broadcast registers was not run. The equivalence of the placed netlist
was run only by CI, on its own placement.
