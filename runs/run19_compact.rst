Run 19: release 2.1, the compact derivative's layout and its sign-off
=====================================================================

The compact derivative lays release 2.0's netlist (RTL 768ef69) out as the
variant ``compact``, with the floorplan chosen in run 18: 438.696 x 88.020
um, an 85 um west end, four macro channels of 30.06 um and release 2.0's
pin order. ``make VARIANT=compact final views fanout-merge`` builds it in
build/compact at 8 threads, with the stages of release 2.0: spares after
placement, clock tree and scan chains, routing on M2 to M7 with M8 and M9
for power, the hold ECO stage, fill, the merged GDS and the hand-off views.

The layout was built three times:

1. The first route left 15 M5 spacing markers at the south edge: pins 48 nm
   from the 0.12 um VSS straps, where the spacing table asks 72 nm for that
   width. The pins now keep the table's spacing (commit 2258f21, finding
   P46), and the layout was built again from the floorplan.
2. That layout routed clean and failed one check of ``signoff run
   signoff/tsu_compact.toml``: electrical, 13 pins at 0.347 ns against the
   0.32 ns slew limit, all on the net that inverts ``scan_mode``. That net
   is constant in both modes, so the repair leaves it alone. The ECO stage
   now repairs the nets of the ports in TSU_ECO_SLEW_PORTS once more with
   their case analysis removed, and the variant names ``scan_mode``
   (commit e6f1e29, finding P45). Release 2.0 keeps the setting empty, and
   its layout built from this tree has its released final DEF.
3. The ECO stage was run again on the same routed database: it swapped the
   inverter to SLVT (0.274 ns at those pins) and rerouted the nets it
   changed. This is the release layout: final DEF sha256 47df8ddd6a09
   (eco/base_layout_compact.sha256), GDS 50dbd6b831eb.

* ``signoff run signoff/tsu_compact.toml --record`` on it: SIGNOFF PASS
  with 28 checks, record written (33 minutes, beside the own checks); the
  record is in commit 60cbdc4.
* ``make VARIANT=compact own-checks`` on it: all 11 own checks passed.
* Release 2.0's layout built from this tree into a folder of its own
  (``make FLOW_BUILD=build/r20check final``) has the released final DEF
  (06106e41e62b) and GDS (a65ca907ff63); ``make check-base-def`` compares
  the DEF with eco/base_layout.sha256 and is seen to fail on another sha256.

Flow
----

The flow's own timing at each stage (SS with 5% derates, extracted after
routing; hold at SS and FF):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold SS / FF (ps)
     - cell area (um2)
     - utilization
   * - placement, after its repair
     - 0.0 (placement wires)
     - not timed
     - \-
     - 66.7%
   * - clock tree, chains, hold repair
     - +21.3
     - +26.3 / +10.1
     - 15,153.9
     - 67.7%
   * - route (global route without overflow, 0 router markers)
     - +10.7
     - +25.2 / +9.6
     - 15,433.0
     - 68.5%
   * - ECO stage (0 router markers after fill)
     - +11.0
     - +26.8 / +10.2
     - 15,485.4
     - 68.6%

Sign-off figures
----------------

From ``signoff run signoff/tsu_compact.toml --record`` on the release
layout (build/signoff/tsu_compact/report.json):

.. list-table::
   :header-rows: 1

   * - figure
     - compact (run 19)
     - release 2.0 at 0.833 ns (run 17)
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - die area, core utilization
     - 38,614.0 um2 (limit 40,000), 68.6%
     - 45,325 um2, 58.5%
   * - setup at SS, func / shift
     - +15.3 ps / +4.83 ns
     - +31.6 ps / +4.77 ns
   * - hold at SS / TT / FF
     - +26.5 / +15.9 / +9.1 ps
     - +25.8 / +14.6 / +9.1 ps
   * - clock latency (SS), skew, port skew
     - 304 ps, 44.9 ps, 16.2 ps
     - 330 ps, see run 17
   * - workload power, clock tree in (estimate)
     - 61.32 mW (21.70 computed, 39.62 SRAM estimate)
     - 61.45 mW (21.83 computed)
   * - static drop, worst rail (estimate)
     - 12.6 mV, 1.80% of 0.70 V, 2.00% of 0.63 V
     - 12.5 mV, 1.79%, 1.98%
   * - cells after synthesis, placed cells, cell area
     - 84,892, 99,411, 15,485.4 um2
     - 84,892, see run 17, 15,522.2 um2
   * - routed wire length, vias
     - 997,668 um, 1,115,349
     - 1,081,400 um, see run 17
   * - router and DRC markers
     - 0 and 0
     - 0 and 0
   * - bench figures
     - plane latency 40, read latency 5, 72 and 18 lane-cycles
     - the same
   * - coverage, mutants
     - 100% lines and branches; 100% of mutants and control mutants
     - the same

Setup is 16.3 ps lower than release 2.0's, and the worst setup path lies in
the reciprocal's division ranks as there (``st03_fraction[1]`` to
``st04_remainder[17]``); hold at FF is the same 9.1 ps,
here on ``attributes0[57]`` to ``shared_base[57]`` in the attribute unit.
The hold ECO met its own 10 ps margin at FF on the flow's extraction
(+10.2 ps); the sign-off command's reads 0.9 ps less. It stays open as P47:
a larger margin would rebuild the layout from the clock tree.

Own checks
----------

``make VARIANT=compact own-checks`` (THREADS=4):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan-shift
     - 8 of 8 chains shift (7 on clk of 2,517 and 2,518 flops, one on pclk
       of 2,109), 19,734 scan flops, every one in the chain file
   * - reset-xcheck-final
     - 16 of 16 control outputs known after both reset lengths, on the final
       netlist
   * - layout-reports
     - STAGE BALANCE PASS: slowest rank recip_11 648.0 ps, widest gap 137.1
       ps (fma_1), limit 166.6; FANOUT PASS, 585 registers in 388 signals,
       18 loads at most
   * - slvt-final
     - 14.4% SLVT (limit 25%)
   * - check-floorplan-final
     - all checks met: utilization 68.6% against 64% + 8, aspect 4.98,
       macros, halos, pin sides, routing layers; pin order of the abstract
       against release 2.0's: 260, 797 and 101 pins in the same order
   * - check-pin-order-bad
     - the pin order check fails on a swapped pair on the west, south and
       north edges
   * - view-check
     - 0 of 2,304 figures outside 2 ps at SS (worst +0.99 ps) and at FF
       (worst +0.69 ps)
   * - spare-report, spare-report-bad
     - 705 spares in 47 clusters, all free, every type within 24.4 um of
       every point; the report fails on a removed spare and on a gated flop
   * - eco-faults
     - each bad input made from this layout fails (hash check, V1 landing,
       DEF wiring and GDS comparisons)
   * - equiv-final
     - the final netlist is equivalent to the RTL with ``scan_en`` low

Release 2.0's reset check of the RTL is the same RTL and runs with release
2.0's own checks. The variant's layout has 705 spares in 47 clusters against
release 2.0's 780 in 52, because the grid of 24 um columns spans a shorter
die.

Broadcast clones
----------------

The RTL's copies (reciprocal's lane copies, lane and sequencer selects) were
judged on this layout's placed timing (run 18, last table) and kept; routed,
their groups have +152.4, +159.1 and +95.0 ps (placed +51.4, +34.8, +26.0;
merged on the placed database +8.7, -166.9, -7.3). The groups without
copies have +152.6 ps or more routed.

Hand-off excerpts are in "Hand-off reports of release 2.1".
