Run 17: release 2.0, the full layout at 0.833 ns and its sign-off
=================================================================

Release 2.0's layout is built with ``clk`` at 0.833 ns from placement to GDS:
the spares of release 1.3 after placement, the clock tree and scan chains,
routing on M2 to M7 with M8 and M9 for power, the hold ECO stage, fill, the
merged GDS and the hand-off views, at 8 threads. Both sign-off
configurations judge the one layout, signoff/tsu.toml with the
requirements' limits at 0.943 ns and signoff/tsu_1200.toml with the grade's
at 0.833 ns.

The layout was built twice. The frozen RTL (f464bfd) went to GDS first and
passed both configurations, tsu_1200 with its record check still empty.
The per-lane copies of ``rdet`` (run 16) were then taken into the RTL
for the worst placed path, and the layout of that RTL (commit 768ef69) is
the release. It was built in build/ and again in the worktree of the
trial, with the same final DEF (sha256 06106e41e62b) and GDS (a65ca907ff63)
in both.

* ``signoff run signoff/tsu_1200.toml --record`` on it: SIGNOFF PASS with
  28 checks, record written (29 minutes).
* ``signoff run signoff/tsu.toml --record`` on it: SIGNOFF PASS with 28
  checks, record written (30 minutes). Both records are in commit 5c4ac76.
* ``make own-checks`` on it: every own check passed (28 minutes).
* ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of 5c4ac76
  with an empty build folder, in 86 minutes: the same final DEF
  (06106e41e62b) and GDS (a65ca907ff63), SIGNOFF PASS of signoff/tsu.toml
  and of signoff/tsu_1200.toml with 28 checks each under the release bars
  (the record compared, 22 of 22 figures), every own check passed, status
  0. The lock check had nothing to compare in that clone, which has no
  locked folder beside it, and passed in the build/ runs.
* CI (``bash .ci/run`` from a fresh clone of 768ef69 with an empty HOME)
  passed 9 of 9 steps in 40 minutes, beside the sign-off runs, and again
  on 843858c in 35 minutes.

Flow
----

The flow's own timing at each stage (SS with 5% derates on placement wires
before the routes exist, extracted after; hold at SS and FF):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold SS / FF (ps)
     - cell area (um2)
     - utilization
   * - placement, after its repair
     - +12.3 (-185.6 before it)
     - not timed
     - 12,659 (synthesis)
     - \-
   * - clock tree, chains, repair
     - +18.6
     - +25.9 / +9.3
     - 15,234.7
     - 57.9%
   * - routing, fill
     - +26.2
     - +23.4 / +9.2
     - 15,459.8
     - 58.4%
   * - hold ECO stage
     - +26.2
     - +26.4 / +9.2
     - 15,522.2
     - 58.5%
   * - final
     - +23.7
     - +26.4 / +9.2
     - 15,522.2
     - 58.5%

Global routing ended with no overflow, and detailed routing and the ECO
stage's reroute with no router marker. The tree stage inserted 320 hold
buffers in three rounds and 2,125 repair buffers. The ECO stage found no
setup miss, and its hold repair added 838 buffers at endpoints under the
10 ps hold margin. It stopped short of the margin on one scan input,
``st10_fraction[0]/SI`` in the reciprocal, which kept 9.2 ps at FF, and we
left it there, since hold is met and the margin is our own.

Sign-off
--------

From the two record runs:

::

    SIGNOFF PASS tsu_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS  0.031612 ns  u_plane_path.u_recip.st08_fraction[1]$_DFF_P_/QN to u_plane_path.u_recip.st09_remainder[21]$_DFF_P_/D
    hold/func/FF   0.00906 ns   u_plane_path.u_recip.st10_remainder[0]$_DFF_P_/QN to u_plane_path.u_recip.st10_fraction[0]$_DFF_P_/SI
    total          61.45 mW on the run test=workload +clk_ns=0.833, mode func, corner TT
    drop/VDD       1.7856 % (at most 3), 12.5 mV at u_banks.u_bank6.u_macro (462.719, 70.992)
    SIGNOFF PASS tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS  0.14161 ns   u_plane_path.u_recip.st08_fraction[1]$_DFF_P_/QN to u_plane_path.u_recip.st09_remainder[21]$_DFF_P_/D
    total          54.49 mW on the run test=workload, mode func, corner TT
    drop/VDD       1.5823 % (at most 3), 11.1 mV at u_banks.u_bank6.u_macro (462.719, 70.992)

The worst setup path at both periods is one step of the reciprocal's
division. The next ones at 0.833 ns are other division steps (+34.6 and
+35.4 ps) and the edge unit's determinant into the reciprocal's first
stage (+36.0 ps). The worst hold path is a scan input inside the reciprocal, with
9.1 ps at FF. Every other check passed in both runs: equivalence of the
final netlist with the synthesized one (808 outputs, 19,637 registers),
the bench on RTL and on both netlists, 100% of lines and branches, 30 of 30
mutants and 20 of 20 in control logic, crossings, DRC and LVS, routing,
the clock tree's slew and port skew (14.1 ps of 41.7 ps at SS), and the
drop. At 0.943 ns the workload draws 54.49 mW, against release 1.2's target
of 62 mW, and at 0.833 ns 61.45 mW, against the grade's goal of 70 mW. Both
figures include the clock tree and the sign-off command's fixed estimate of
the SRAM accesses (35.0 and 39.62 mW), so they are estimates.

Frozen RTL against the copies
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL (f464bfd)
     - ``rdet`` copies (768ef69)
   * - setup at SS, tsu_1200 (0.833 ns)
     - +18.9 ps (lane 1 FMA stage 1 to 2)
     - +31.6 ps (reciprocal step)
   * - setup at SS, tsu (0.943 ns)
     - +128.9 ps
     - +141.6 ps
   * - hold at FF
     - +12.6 ps
     - +9.1 ps
   * - flow setup after routing
     - +12.8 ps
     - +26.2 ps
   * - workload power at 0.833 ns and 0.943 ns
     - 61.29 and 54.36 mW
     - 61.45 and 54.49 mW
   * - worst ``rdet`` register: placed, routed
     - -16.3 ps, +148.0 ps
     - +43.7 ps, +189.6 ps
   * - cells after synthesis, flops
     - 84,991, 19,576
     - 84,892, 19,640
   * - cell area, utilization
     - 15,600.6 um2, 58.7%
     - 15,522.2 um2, 58.5%
   * - SLVT share
     - 14.8%
     - 15.0%
   * - slowest rank, widest gap below it
     - 637.9 ps (``fma_2``), 143.6 ps
     - 634.0 ps (``recip_11``), 118.3 ps
   * - verdicts
     - tsu SIGNOFF PASS; tsu_1200 every check passed but the record,
       which had no row yet
     - both SIGNOFF PASS

The copies' gain after routing (13 ps on the worst path) lies inside the
noise between two layouts of different netlists, and on the frozen layout
``rdet`` had +148 ps once routed, so the placed -16.3 ps did not carry
through the clock tree. We kept the copies because the placed report asked
for them and the routed layout has more setup at both periods. The hold
margin at FF fell by 3.5 ps, on an unrelated scan path.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``make scan-shift``)
     - 8 of 8 chains shift on the final netlist, 19,744 scan flops
   * - four-state reset check (``make reset-xcheck``,
       ``make reset-xcheck-final``)
     - 16 of 16 on the RTL, and 16 of 16 on the final netlist (added to
       the own checks after the clean checkout's run had started, and run
       in build/ on the same layout)
   * - stage report
     - STAGE BALANCE PASS, slowest rank 634.0 ps, every rank within 118.3 ps
       (limit 166.6 ps at 0.833 ns, 188.6 ps at 0.943 ns)
   * - fanout report
     - FANOUT PASS, 585 registers in 388 signals, 18 loads at most
   * - SLVT share (``make slvt-final``)
     - 15.0% (limit 25%)
   * - floorplan check on the final DEF
     - all checks met (utilization 58.5%)
   * - model check (``make view-check``)
     - 0 of 2,304 figures outside 2 ps at SS and at FF
   * - spare report and its bad inputs
     - PASS, 780 spares free, 25.2 um at most; fails on a removed spare and
       on a flop behind a clock gate
   * - ECO stage checks on bad inputs (``make eco-faults``)
     - 4 of 4 bad inputs made from this final layout seen to fail (base
       hash, V1 landing, wiring comparison, GDS comparison)
   * - equivalence of the final netlist with the RTL (``make equiv-final``)
     - equivalent, with ``scan_en`` held low

The hand-off reports are in "Hand-off reports of release 2.0".

.. image:: run17_units.png

Base of the next metal-only change
----------------------------------

The final DEF's sha256 is 06106e41e62b019ffdddb53dac07e6908d76ba45d2f16daca00a94fbe8a15ec7,
kept in eco/base_layout.sha256.

Not run, and weaknesses
-----------------------

* The layout is one build of each netlist. Only one placement of each was
  made, so differences of 10 to 20 ps between the frozen and the copied
  RTL are not a measured gain.
* The hold margin at FF is 9.1 ps. Flat timing at a top level lost 4 to
  6 ps of hold inside a block in other designs, so the top should check it.
* The three-lane build was simulated, not synthesized or placed.
* Power and drop rest on the SRAM's typical-only model and the sign-off
  command's fixed access estimate, and are estimates.
