Fibrolite-TSU releases
======================

Release 2.2
-----------

Release 2.2 mends the core reset and the broadcast fanout of the reciprocal's
input select, and lays out both layouts again from the new netlist:
release 2.0's outline (479.628 x 94.500 um) and the compact one (438.696 x
88.020 um), each with release 2.0's pins. Commit be76cd5 builds both.
Release 2.0's outline passes the sign-off command with signoff/tsu.toml at
0.943 ns and signoff/tsu_1200.toml at 0.833 ns, and the compact layout with
signoff/tsu_compact.toml at 0.833 ns, and each layout passes every one of
its own checks. Their final DEFs have sha256 3991d1f08ea7 and 0b329b9156a6,
kept in eco/base_layout.sha256 and eco/base_layout_compact.sha256 for the
metal-only changes that start from them.

Changes
~~~~~~~

* A core reset whose pin falls within 20 cycles of the previous reset's end
  drains the accepted reads like any other; before, the read pipeline was
  cleared at once and up to ten accepted reads went unanswered. The reset
  run of the top-level testbench sweeps a second reset 0 to 20 cycles after
  the readies rise from first resets of 10, 16 and 28 cycles.
* The fanout report holds the loads behind buffers and inverters to the
  limit of 24 as well as the pins on the register's net. The reciprocal's
  input select, which had 25 loads behind its buffers, has four copies.
* Every floorplan places its pins from release 2.0's pin table, so a new
  netlist no longer moves them; ``make check-pin-table`` compares the places
  on release 2.0's outline.
* The route stage repairs setup once more on its repaired global routes
  when they fail setup.
* The reasons of the shift mode's reset exceptions and of the handshake
  crossing say what the RTL does; the constraints are unchanged.

Figures
~~~~~~~

From run 21: ``make signoff SIGNOFF_FLAGS=--record`` on the layouts built
from this tree, with both layouts' own checks beside the three
configurations. The release run from a clean clone of be76cd5 (run 22)
rebuilt both final DEFs as recorded, and passed every own check and each
configuration under the release bars with its record compared;
signoff/tsu.toml passed in a second run, after the kernel stopped the first
for want of memory.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0's outline, 0.833 ns (tsu_1200)
     - release 2.0's outline, 0.943 ns (tsu)
     - compact, 0.833 ns (tsu_compact)
   * - setup at SS, func and shift
     - +14.8 ps, +4.71 ns
     - +124.8 ps, +4.71 ns
     - +11.1 ps / +4.89 ns
   * - hold at SS and FF
     - +27.3 ps, +10.3 ps
     - the same layout
     - +28.7 ps, +10.3 ps
   * - workload power (an estimate, clock tree in)
     - 61.21 mW with 5.66 mW for each SRAM
     - 54.29 mW with 5 mW for each SRAM
     - 61.16 mW with 5.66 mW for each SRAM
   * - static drop, worst rail (an estimate)
     - 12.5 mV, 1.78% of 0.70 V
     - 11.1 mV, 1.58%
     - 12.0 mV, 1.71% of 0.70 V, 1.90% of 0.63 V
   * - cells after synthesis, flops
     - 85,031, 19,641
     - the same layout
     - the same netlist
   * - cell area, utilization over the core
     - 15,576 um2, 58.7%
     - the same layout
     - 15,452 um2, 68.5%
   * - stage report, slowest rank and the widest gap below it
     - 659.1 ps, 150.1 ps (limit 166.6 ps)
     - the same delays (limit 188.6 ps)
     - 655.2 ps, 125.6 ps
   * - broadcast fanout, on a net and behind its buffers
     - 18 loads at most; select copies +113.8 ps routed
     - the same layout
     - 18 loads at most; select copies +107.7 ps routed
   * - SLVT share
     - 14.2%
     - the same layout
     - 13.4%
   * - spares
     - 780 free, within 25.2 um of every point
     - the same layout
     - 705 spares in 47 clusters, all free, every type within 25.3 um
   * - model check
     - 0 of 2,304 outside 2 ps at SS and FF
     - the same views
     - 0 of 2,304 figures outside 2 ps at SS and at FF
   * - plane and read latency, cycles x lanes
     - 40, 5, 72, 18
     - the same
     - the same

Open
~~~~

* The compact layout is signed off at 0.833 ns only.
* Release 1.3.1's frozen check still counts its 12 new V1 vias as M1
  changes with the sign-off command's version 1.6d (run 21).
* Bank timing, power and drop rest on the SRAM's typical-only model and are
  estimates.

Release 2.1
-----------

Release 2.1 adds the compact derivative: a second layout of release 2.0's
netlist (RTL 768ef69) for a shorter channel, 438.696 x 88.020 um
(38,614 um2, against 45,325 um2), with release 2.0's pins on the same edges
in the same order and the seven macros in the same north row. Commit 60cbdc4
builds both layouts. The derivative's layout, made with ``clk`` at 0.833 ns,
passes the sign-off command with signoff/tsu_compact.toml (the grade's
limits with the die at most 40,000 um2) and every one of its own checks.
Release 2.0's layout, rebuilt from the same tree, keeps its released final
DEF (06106e41e62b) and passes signoff/tsu.toml and signoff/tsu_1200.toml.
The derivative's final DEF has sha256 47df8ddd6a09, kept in
eco/base_layout_compact.sha256 for its own metal-only changes.

Changes
~~~~~~~

* The flow has variants: ``make VARIANT=compact`` reads
  flow/tsu/compact.mk, which holds every setting that differs from release
  2.0 (build folder build/compact, outline file flow/tsu/outline_compact.mk,
  utilization target 64%, release 2.0's pin table, the ECO stage's extra
  slew repair of the ``scan_mode`` net, the configurations of CI's early
  checks and of the hand-off reports).
* Pins can follow another layout's pin table (scripts/pin_order.py,
  flow/tsu/pins.tcl), mapped between the macros' edges, on tracks and clear
  of the M5 straps by the spacing table.
* ``make signoff`` builds both layouts, checks both final DEFs against their
  records, runs the three configurations one after the other, and runs
  both layouts' own checks beside them (build/own_checks.log).
* New own checks and reports: the pin order against release 2.0's abstract
  and its swapped-pair bad inputs, the pin table against release 2.0's
  final DEF, the placed stage and fanout reports and the global-route
  congestion map for floorplan trials, and the worst drop by region.
* CI also places the derivative and runs its floorplan check and
  ``signoff run signoff/tsu_compact.toml --early``.

Figures
~~~~~~~

From run 19 (the derivative's layout, its record run and own checks) and
run 20 (``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
60cbdc4: both final DEFs as recorded, SIGNOFF PASS of signoff/tsu.toml,
signoff/tsu_1200.toml and signoff/tsu_compact.toml with 28 checks each and
the record compared, every own check of both layouts passed, status 0).

.. list-table::
   :header-rows: 1

   * - figure
     - compact derivative
   * - die, cell area, utilization over the core
     - 38,614 um2, 15,485 um2, 68.6% (72.7% of the rows open to logic)
   * - west end, channels
     - 85 um, four of 30.06 um
   * - setup at SS, func and shift, 0.833 ns
     - +15.3 ps, +4.83 ns
   * - hold at SS and FF
     - +26.5 ps, +9.1 ps
   * - clock latency at SS, skew
     - 304 ps, 44.9 ps
   * - workload power (an estimate, 5.66 mW for each SRAM)
     - 61.32 mW
   * - static drop, worst rail (an estimate)
     - 12.6 mV, 1.80% of 0.70 V, 2.00% of 0.63 V, in the band
   * - slowest rank, widest gap below it
     - 648.0 ps, 137.1 ps (limit 166.6)
   * - broadcast fanout
     - 18 loads at most; clone groups +95.0 ps or more routed
   * - SLVT share
     - 14.4%
   * - spares
     - 705 in 47 clusters, all free, within 24.4 um of every point
   * - timing models
     - 0 of 2,304 figures outside 2 ps at SS and FF
   * - plane and read latency, cycles x lanes
     - 40, 5, 72, 18 (release 2.0's bench)

Open
~~~~

* Hold at FF is +9.1 ps in sign-off, 0.9 ps under the project's own 10 ps
  margin, which the hold ECO met on the flow's extraction (P47).
* The derivative is signed off at 0.833 ns only.
* Release 2.0's open points stand for both layouts (release 2.0, Open).
* Bank timing, power and drop rest on the SRAM's typical-only model and are
  estimates.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade of the block: ``clk`` at 0.833 ns at SS in
the outline, pins and interfaces of release 1.3, with the descriptor flags
of release 1.3.1 in its RTL and the spares of release 1.3 in its base
layers. Commit 5c4ac76 builds it. One layout, made with ``clk`` at
0.833 ns, passes the sign-off command with signoff/tsu.toml (the
requirements' limits at 0.943 ns) and with signoff/tsu_1200.toml (the
grade's limits at 0.833 ns), and every one of the project's own checks. Its
final DEF has sha256 06106e41e62b, kept in eco/base_layout.sha256 for the
metal-only changes that start from it.

Changes
~~~~~~~

* The descriptor flags LAST and FIRST are part of the RTL, the model and the
  bench, whose cases differ from release 1.3's only in bits 220:219. The
  release 1.3.1 patch and its configuration left the tree.
* The last beat is accepted a cycle before the job issue, and the sequencer
  chooses the job from the registered ``accepted`` flag. The first job
  starts at c0+2 and the plane latency is 40 cycles (37 with three lanes).
* The reciprocal has 13 stages of two quotient bits, and the FMA's four
  stages are rebalanced. The edge unit's sums, the attribute subtractors,
  the allocator's free counts and the region sets' error count were cut
  where they were over 0.833 ns.
* Each lane reads its own copy of the reciprocal's result, and ``rdet``
  keeps the eye captures. This came after the RTL freeze (f464bfd), for the
  worst placed path (run 16).
* The functional SDC takes the period from ``PERIOD``. signoff/tsu.toml
  signs off at 0.943 ns with the requirements' limits and
  signoff/tsu_1200.toml at 0.833 ns with the grade's, on one layout.
* The placement stage repairs setup on placement wires.
* The own checks add the four-state reset check and equivalence of the
  final netlist, and ``make test`` adds proofs of the reciprocal's stage 2,
  the edge unit's and subtractor's adders and the FMA's sticky bit, and
  every input of the float conversion.

Figures
~~~~~~~

From run 17: the record runs of both configurations and the own checks on
the layout of commit 768ef69, and ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of 5c4ac76, which rebuilt the same final DEF and
passed both configurations under the release bars and every own check
(runs/run17_release_2_0.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 at 0.833 ns (tsu_1200)
     - release 2.0 at 0.943 ns (tsu)
     - release 1.3 at 0.943 ns
   * - setup slack at SS, func and shift
     - +31.6 ps, +4.77 ns
     - +141.6 ps, +4.77 ns
     - +24.7 ps, +4.76 ns
   * - hold slack at SS and FF
     - +25.8 ps, +9.1 ps
     - +25.8 ps, +9.1 ps
     - +28.8 ps, +11.7 ps
   * - workload power (an estimate)
     - 61.45 mW with 5.66 mW for each SRAM (goal 70 mW)
     - 54.49 mW with 5 mW for each SRAM (target 62 mW)
     - 53.85 mW
   * - static drop, worst rail (an estimate)
     - 12.5 mV, 1.79% of 0.70 V
     - 11.1 mV, 1.58%
     - 11.1 mV, 1.58%
   * - cells after synthesis, flops
     - 84,892, 19,640
     - the same layout
     - 79,760, 19,479
   * - cell area, utilization
     - 15,522 um2, 58.5%
     - the same layout
     - 14,927 um2, 57.2%
   * - plane latency, read latency
     - 40 cycles, 5 cycles
     - the same
     - 39 cycles, 5 cycles
   * - stage report, slowest rank and the widest gap below it
     - 634.0 ps, 118.3 ps (limit 166.6 ps)
     - the same delays (limit 188.6 ps)
     - 730.8 ps, 126.7 ps
   * - fanout report
     - 18 loads at most, +97.2 ps at least
     - the same layout
     - 19 loads at most, +135.3 ps
   * - SLVT share
     - 15.0%
     - the same layout
     - 12.8%
   * - spares
     - 780 free, within 25.2 um of every point
     - the same layout
     - 780, 25.2 um
   * - model check
     - 0 of 2,304 outside 2 ps at SS and FF
     - the same views
     - 0 of 2,304

Open
~~~~

Nothing is open in the sign-off of release 2.0. The hold margin at FF is
9.1 ps on a scan input in the reciprocal, and the top should check its own
hold across the block's pins. The power, drop and the timing of the bank
paths rest on the SRAM's typical-only view and are estimates.

Release 1.3.1
-------------

Release 1.3.1 is the first metal-only change of the release 1.3 base: the
edge descriptor's LAST (bit 219) and FIRST (bit 220) flags for the
rasterizer (interface document, Edge descriptor). The base's cells, fill,
clock tree and pins stay as released, and only V1 to V6 and M2 to M7
change. Its own sign-off configuration (signoff/tsu_eco.toml) passes every
check but one item, which stays open as a fault of the command (Open
below), so release 1.3.1 is not signed off.

Changes
~~~~~~~

* eco/ holds the change as patches of the RTL (``first_pending`` and the two
  bits in the write stage), the model and the bench (a run ``flags`` with a
  core reset in the middle of a triangle, one-eye and dropped triangles,
  and a triangle accepted while the last one's descriptors still leave).
  make applies them to a copy of the frozen sources, regenerates the cases
  and checks that they differ from the base's only in bits 220:219.
* The ECO stage checks the base DEF's sha256 and maps the logic onto five
  spares in clusters c12 and c13: LAST on ``spare_c12_inv_1``, and FIRST on
  ``spare_c13_flop_1`` (``first_pending``), ``spare_c13_aoi21_0``,
  ``spare_c13_oai21_0`` and ``spare_c13_inv_0``. No cell is added, removed,
  resized or moved.
* Only the ECO's 12 nets are routed, every other net held. The GDS differs
  from the base's on M2 to M7 and V1 to V6 alone, and no other net's wiring
  changed.

Figures
~~~~~~~

From run 14, ``make signoff`` from a clean checkout of e48cc07, which
rebuilds the base of release 1.3 (the recorded DEF sha256) and then the
ECO (runs/run14_eco.rst). Timing, power, drop, the stage and fanout reports
and the SLVT share are those of release 1.3. The patched bench's 12 runs
pass on the patched RTL and on the ECO netlist from random starts, the ECO
views pass the model check (0 of 2,304 at SS and FF), and the ECO's own
checks pass. The release run of signoff/tsu_eco.toml fails on the open item
below. CI passed 8 of 8 steps on e48cc07.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3.1
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 12, the ECO's own
   * - layers changed (GDS against release 1.3)
     - M2 to M7 and V1 to V6
   * - spares used and left
     - 5 used (2 inverters, an AOI21, an OAI21, a flop), 775 free
   * - setup at SS, hold at SS and FF
     - +24.7 ps, +28.8 ps, +11.7 ps
   * - new paths: setup at SS, hold at SS and FF
     - +178 ps, +86.6 ps, +34.3 ps at least
   * - workload power
     - 53.85 mW
   * - coverage, mutants
     - 100% of lines and branches, 29 of 30 (control 20 of 20)

Open
~~~~

* The sign-off's frozen check fails its item layer/M1: it counts the ECO's
  new V1 vias on cell pins (12 nets) as M1 changes. Each via's M1 enclosure
  lies inside its pin, and the GDS comparison finds M1 unchanged. The item
  stands in signoff/pending as a fault of the command, so the release run of
  signoff/tsu_eco.toml cannot pass.
* The project's own equivalence checker gave no answer on the ECO netlist
  against the patched RTL. The sign-off command's equiv and rtl checks
  passed.

Release 1.3
-----------

Release 1.3 is release 1.2 with spare cells in its base layers, built by
commit d5fe2ec, with the same RTL, bench, model, constraints and outline.
It passes the sign-off command and every one of the project's own checks,
and its base RTL and scripts are frozen from this commit, so that make
rebuilds its database. The final DEF had sha256 01f7f1e12192 in build/ and
in a clean clone, and eco/base_layout.sha256 holds it for the ECOs that
start from it.

Changes
~~~~~~~

* A stage after placement puts 52 clusters of 15 regular-VT spares (780
  cells, 1.0% of the synthesized cells) on a 24 um grid over the
  standard-cell area (specification, Spare cells). Every point of that area
  lies within 25.2 um of a free spare of each type. Gates and ties are
  fixed and kept from repair, and the 104 spare flops hang on the free
  trees of their clocks (98 on ``clk``, 6 on ``pclk`` beside the APB
  registers) and sit in the scan chains.
* A spare report checks the spares of the final layout in ``make signoff``
  and is seen to fail on a removed spare and on a flop behind a clock gate.
* The rank gate proofs read committed reference RTL instead of the history,
  so an archive of the release passes ``make test``. CI compares the files
  with their commit.
* The sign-off settings shared with the ECOs moved to
  signoff/tsu_common.toml.

Figures
~~~~~~~

From run 13, ``make signoff`` from a clean checkout of d5fe2ec (SIGNOFF
PASS with 29 checks, every own check passing), with its record and release
runs on the same layout (runs/run13_spares.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2
   * - workload power (an estimate, with 5 mW for each SRAM)
     - 53.85 mW
     - 53.7 mW
   * - cells after synthesis, flops
     - 79,760, 19,479
     - 79,760, 19,479
   * - spare cells
     - 780 in 52 clusters
     - none
   * - die, cell area, utilization
     - 45,325 um2, 14,927 um2, 57.2%
     - 45,325 um2, 14,822 um2, 57.0%
   * - setup slack at SS, func and shift
     - +24.7 ps, +4.76 ns
     - +24.5 ps, +4.77 ns
   * - hold slack at SS and FF
     - +28.8 ps, +11.7 ps
     - +28.5 ps, +11.0 ps
   * - clock latency, skew, port skew
     - 331, 39.7, 22.7 ps
     - 342, 46.4, 18.7 ps
   * - static drop, worst rail (an estimate)
     - 11.1 mV, 1.58% of 0.70 V
     - 11.1 mV, 1.58%
   * - stage report, slowest rank and the widest gap below it
     - 730.8 ps, 126.7 ps (limit 188.6 ps)
     - 744.1 ps, 172.6 ps
   * - fanout report
     - 19 loads at most, slack +135.3 ps at least
     - 19 loads at most, slack +120.2 ps at least
   * - model check
     - 0 of 2,304 outside 2 ps at SS and FF
     - 0 of 2,304 outside 2 ps at SS and FF
   * - SLVT share
     - 12.8%
     - 8.8%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The SLVT share rose from 8.8% to 12.8% (12,091 cells), within the limit of
25%. The spares are regular VT, so the rise comes from timing repair, which
swapped more cells to SLVT on the layout with the spares and their 104
clock sinks. No recovery step was tried.

Release 1.2
-----------

Release 1.2 is the routed ASAP7 macro that commit 59674da builds, with the
outline of releases 1.0 and 1.1 (479.628 x 94.500 um) and the same
function, bench and targets. It is the block's first power recovery: the
sign-off power check on the bench workload falls from 77.1 to 53.7 mW
(35.0 mW of it the fixed SRAM access estimate). It passes the sign-off
command and every one of the project's own checks, and signoff/pending is
empty. Later commits change only documents and run records.

Changes
~~~~~~~

* A power budget by cause (the specification's Power section,
  ``scripts/power_budget.py``) split release 1.1's computed 42.1 mW before
  any change. The seven macros' clock pins drew 20.0 mW, because the macro's
  Liberty charges every clock edge, and 6,427 free-running registers drew
  9.2 mW.
* Each macro's clock runs through a clock gate enabled by the bank's
  registered chip enable, with the test enable in scan shift. The gate
  (ICGx8DC) stands beside the macro pin, and the macro pin keeps its lead of
  about 30 ps over the bank's registers at FF. The macro clock pins draw
  1.3 mW. This saving rests on the macro's Liberty alone.
* The reciprocal's twelve ranks, the edge multipliers' operand and
  carry-save ranks and the subtractors' two ranks load only for data that a
  register reads, each with a proof from any power-up state. The edge eye's
  group select now also loads in reset, after a gate-level run from a random
  start found a copy that kept its power-up value (run 11).
* Hold repair keeps 40 ps of setup slack at each pin that it pads. Release
  1.1's worst path (``rd1_req_valid``, +8.0 ps) now keeps about 41 ps on the
  layout flow's timer, and setup at SS rose to +24.5 ps.
* The GDS carries zero dates, so one DEF always gives the same file, and
  ``make -n`` writes nothing in build/.
* The bench (tb/ and tests/cases/bench/) is unchanged and held to the
  specification's copy.

Figures
~~~~~~~

From run 12, ``make signoff`` from a clean checkout of 59674da (SIGNOFF
PASS with 29 checks, every own check passing), with its record and release
runs on the same layout (runs/run12_release.rst). CI passed on 59674da.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.1
   * - workload power (an estimate, with 5 mW for each SRAM)
     - 53.7 mW
     - 77.1 mW
   * - cells after synthesis, flops
     - 79,760, 19,479
     - 79,125, 19,462
   * - die, cell area, utilization
     - 45,325 um2, 14,822 um2, 57.0%
     - 45,325 um2, 14,702 um2, 56.7%
   * - setup slack at SS, func and shift
     - +24.5 ps, +4.77 ns
     - +8.0 ps, +4.97 ns
   * - hold slack at SS and FF
     - +28.5 ps, +11.0 ps
     - +30.2 ps, +12.0 ps
   * - clock latency, skew, port skew
     - 342, 46.4, 18.7 ps
     - 301, 34.9, 15.9 ps
   * - static drop, worst rail (an estimate)
     - 11.1 mV, 1.58% of 0.70 V
     - 16.7 mV, 2.38%
   * - stage report, slowest rank and the widest gap below it
     - 744.1 ps, 172.6 ps (limit 188.6 ps)
     - 744.1 ps, 162.0 ps
   * - fanout report
     - 19 loads at most, slack +120.2 ps at least
     - 17 loads at most
   * - model check
     - 0 of 2,304 outside 2 ps at SS and FF
     - 0 of 2,304 outside 2 ps at SS and FF
   * - SLVT share
     - 8.8%
     - 10.2%
   * - coverage, lines and branches
     - 99.8%, 99.7%
     - 100%, 100% (run 10)
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Plane and read latency (39 and 5 cycles) and the triangle and eye-region
cycles (72 and 18 with two lanes) are unchanged.

Open
~~~~

* The FMA ranks (about 2.3 mW with their operand selects) and the port
  registers (1.35 mW) still run on the free clock. A gated FMA passed its
  unit benches but its proof did not close, and the port registers stay on
  the ungated clock by the port register rule.
* The sign-off mutant draw's survivor is the reciprocal's valid bits set in
  reset, which changes no port. The reciprocal bench catches it
  (make test-mutant-recip-valid).
* The reciprocal's zero-divisor branch of its rounding stage is no longer
  reached by the bench, because a zero determinant never enters the gated
  ranks; the reciprocal bench covers it.
* Hold at FF keeps +11.0 ps (release 1.1: +12.0 ps), and the clock
  insertion rose to 342 ps with the deeper gated subtrees.
* Bank timing, power and drop rest on the SRAM's typical-only model and are
  estimates. A real SRAM's power on an edge without an access is not known.

Release 1.1
-----------

Release 1.1 is the routed ASAP7 macro that commit 923523c builds, the second
RTL freeze, with the outline of release 1.0 (479.628 x 94.500 um). It passes
the sign-off command and every one of the project's own checks, and
signoff/pending is empty. Later commits change only documents and run
records, so they build the same layout. The contents are those of release
1.0 below.

Changes
~~~~~~~

* The descriptor register loads with the last results of its R job, so a
  descriptor is valid one cycle earlier and the plane latency is 39 cycles
  (36 with three lanes). Its own step held nothing but a select. The
  eye-bank entry is now written at the edge that ends the descriptor's
  cycle, and the interface and the integration notes give the new timing.
* The stage report judges ranks, each rank being every register that one
  stage of logic reads, as the specification's stage balance section now
  defines them. The broadcast registers and the descriptor register, which
  release 1.0 judged as groups of their own and which missed, are judged
  inside their ranks, and no register of the plane path is left out.
* The subtractors form their exponent and finish their leading-zero count
  in the rounding stage, which brought their second stage from 753.3 to
  718.9 ps on the routed layout and kept the eye deltas inside the window.
* The timing models are written with the sign-off timing's treatment of
  inputs that switch together, which was the cause of the two arcs that
  missed in release 1.0. The model check covers every port bit at SS and FF
  against 2 ps, derived in the specification.
* The broadcast gate mutant that survived release 1.0 is proved equivalent
  in the two-lane build, and the three-lane bench catches it.
* The thread count of a build is set in one place, and report, view and
  picture targets stop on a stale stage instead of rebuilding it.

Figures
~~~~~~~

From run 09, ``make signoff`` from a clean checkout of 923523c, with its
record and release runs on the same layout (runs/run09_release.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis, flops
     - 79,125, 19,462
   * - die, cell area, utilization
     - 45,325 um2, 14,702 um2, 56.7%
   * - setup slack at SS, func and shift
     - +8.0 ps, +4.97 ns
   * - hold slack at SS and FF
     - +30.2 ps, +12.0 ps
   * - clock latency, skew, port skew
     - 301, 34.9, 15.9 ps
   * - workload power (an estimate, with 5 mW for each SRAM)
     - 77.1 mW
   * - static drop, worst rail (an estimate)
     - 16.7 mV, 2.38% of 0.70 V
   * - plane latency, read latency
     - 39 cycles, 5 cycles
   * - triangle and further eye-region cycles x lanes
     - 72, 18
   * - stage report, slowest rank and its window
     - 744.1 ps, every rank within 162.0 ps (limit 188.6 ps)
   * - model check
     - 0 of 2,304 figures outside 2 ps at SS and at FF
   * - SLVT share
     - 10.2%
   * - coverage, lines and branches
     - 99.8%, 99.7% (run 09); 100%, 100% (run 10)
   * - mutants caught, all and control
     - 29 of 30, 20 of 20

Run 10 repeated ``make signoff`` from a clean checkout of be9cf28, which adds
the record of run 09 and the bench's flush cases: SIGNOFF PASS with 29
checks and every own check passing, on the same layout
(runs/run10_make_signoff.rst).

Open
~~~~

* Setup slack at SS is +8.0 ps, against +17.5 ps in release 1.0. The worst
  path is the read port 1 input ``rd1_req_valid``, whose data path carries
  four hold buffers from the FF hold repair.
* The mutant draw's one survivor is the broadcast gate mutant, proved
  equivalent with two lanes under two rules that were read from the RTL and
  not proved (Mutant proofs, Early gate).
* The reciprocal's rounding rank sets the sticky bit whenever the guard bit
  is set, so no test can see that part of its logic.
* Bank timing, power and drop rest on the SRAM's typical-only model and are
  estimates.

Release 1.0
-----------

Release 1.0 of Fibrolite-TSU is the routed ASAP7 macro that commit 24b5718
builds, with the RTL frozen at commit 7cbc913 and the outline 479.628 x
94.500 um. The block is **not signed off**: every check of the sign-off
command passes on it, but two of the project's own checks miss (stage balance
and the model check), and both stand in signoff/pending. Later commits change
only documents and run records, so they build the same layout.

Contents
~~~~~~~~

Nothing built is committed. ``make signoff`` rebuilds the layout from a clean
checkout and signs it off, and ``make views`` writes the hand-off views.

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL, testbench, model, unit benches and proofs
     - rtl/, tb/, model/, tests/
   * - constraints of the func and shift modes
     - constraints/
   * - synthesis, floorplan, power grid, placement, clock tree and scan,
       routing, ECO, final layout and views
     - tools/, flow/, scripts/
   * - sign-off configuration, the specification's limits, the record and
       the pending list
     - signoff/, runs/signoff.csv
   * - GDS, abstract LEF, SS and FF Liberty and SPEF, netlist, SDC of each
       mode
     - build/final/ and build/views/ after the build
   * - run records, stage and fanout reports, hand-off reports
     - runs/
   * - specification, interface, design review, integration notes
     - doc/

Figures
~~~~~~~

From run 07, ``make signoff`` from a clean checkout, and its release run on
the same layout (runs/run07_release.rst). Both gave SIGNOFF PASS with 29
checks, the lock and the record compared, and the project's own checks
passed except the two below.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis, flops
     - 78,220, 19,398
   * - die, cell area, utilization
     - 45,325 um2, 14,659 um2, 56.6%
   * - setup slack at SS, func and shift
     - +17.5 ps, +4.90 ns
   * - hold slack at SS and FF
     - +27.9 ps, +11.9 ps
   * - clock latency, skew, port skew
     - 288, 41.2, 21.5 ps
   * - workload power (an estimate, with 5 mW for each SRAM)
     - 76.9 mW
   * - static drop, worst rail (an estimate)
     - 16.7 mV, 2.38% of 0.70 V
   * - plane latency, read latency
     - 40 cycles, 5 cycles
   * - triangle and further eye-region cycles x lanes
     - 72, 18
   * - SLVT share
     - 13.5%
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20

Open
~~~~

* Stage balance: the broadcast registers and the descriptor port registers
  lie 231.7 and 393.9 ps below the slowest stage of the plane path (758.2 ps),
  against 188.6 ps. Three attempts closed every other stage.
* Model check: the SS model asks 6.5 ps more setup on ``rd1_req_valid`` and
  8.6 ps more hold on ``apb_paddr[0]`` than flat timing, against the check's
  5 ps.
* One surviving mutant, the broadcast registers' clock gate enable inverted,
  is reasoned equivalent with two lanes but not proved.
* Bank timing, power and drop rest on the SRAM's typical-only model and are
  estimates.
