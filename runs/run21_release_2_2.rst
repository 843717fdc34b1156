Run 21: release 2.2, the core reset mend and four select copies, both layouts laid out again
============================================================================================

Release 2.2 changes the RTL in two places and lays out both layouts that
ship, release 2.0's outline and the compact one, from the new netlist:

* ``tsu_core_reset`` took a core reset without a drain when the request was
  high now and 20 cycles ago. After a reset the older sample stays high for
  up to 20 cycles after the synchronized request falls, while the readies
  rise 4 cycles after the pin does, so a second fall inside that window
  cleared the read pipeline at once and every read accepted in the five
  cycles before it went unanswered. The clear without a drain now needs the
  request high in each of the last 20 cycles (design review, P48).
* The fanout report held only the pins on a broadcast register's own net to
  the limit of 24; it now holds the loads behind buffers and inverters as
  well, and the reciprocal's input select, which had 25 there, has four
  copies instead of three (P49).

Both layouts were built at 8 threads with ``make final`` and ``make
VARIANT=compact final``, from an empty build folder.

Before the change
-----------------

Commit c079bba (release 2.1) was built again from an empty build folder in a
clone of its own: both final DEFs have the sha256 of their release records
(06106e41e62b, 47df8ddd6a09), in 2 min 54 s and 4 min 2 s.

The new fanout report, run on those two layouts (``make fanout-merge
fanout-report``, and the same with ``VARIANT=compact``), fails on both::

    sequencer_selects        1      1     3 |    18     25     +97.2 |     +22.4 |    33     57      -8.3
    FAIL u_plane_path.u_sequencer.sel_recip_first[1]$_DFF_P_: 25 loads behind buffers and inverters, over the limit of 24
    FANOUT FAIL (1 failures; 585 registers in 388 signals)

(release 2.0's layout; the compact one gives the same failure with +95.0,
+26.0 and -7.3 ps).

The reset run of the top-level testbench, with its new second-reset sweep,
fails on the RTL without the mend (``RTL_DIR`` a copy of rtl/ with the old
line, ``make test-bench``'s script, ``resets`` only), with two lanes as with
three::

    resets          0.3 s  BENCH FAIL
    ERROR resets cycle 22543: first reset 10 cycles, second 0 cycles after the readies rose: port 0 read of macro 0 entry 24 accepted in cycle 22523 (0 after the second fall) lost, no response by cycle 22543

Reads are lost for a first reset of 10 cycles and a second fall 0 to 4
cycles after the readies rose, 16 cycles and 0 to 10, and 28 cycles and 0
to 16: up to 10 reads an episode, every read accepted in the five cycles
before the second fall. With the mend every read of the 63 episodes is
answered at t+5 with its data, and the other eleven runs are unchanged.

Layouts
-------

1. **Release 2.0's outline, pins from the pin placer.** The first layout
   routed and passed the ECO stage (setup +1.9 ps, hold +27.5 / +8.8 ps at
   SS / FF in the flow's timing), but the pin placer had ordered the pins
   by the new netlist and moved the west edge's ``in_data`` pins:
   ``make check-pin-table`` fails on that DEF (e0c543e813be)::

       < pin in_data[187] west M4 4.284
       ...
       check-pin-table: FAIL, build/final/tsu.def moves pins of flow/tsu/pins_2_0.txt

   Every floorplan now reads release 2.0's pin table (P50), which on
   release 2.0's outline puts each pin where release 2.0 has it
   (``pins: 260 on the west edge on M4, from 4.284 to 90.684 um, 0.000 um
   at most from the mapped place``, and the same for the south and north
   edges).

2. **Release 2.0's outline, pins from the table.** Placement met the period
   on placement wires (+12.3 ps), and the clock tree stage gave +11.7 ps.
   The repair on global routes ended at +2.5 ps by its own reckoning, but
   its routes gave -59.1 ps, past the gate to detailed routing (-41.7 ps),
   and the route stage stopped::

       route: overflow 0, setup -59.1 ps against -41.7 ps; no detailed route

   The worst path was ``in_data[69]`` to its port register
   ``u_input_stage.port_data[69]``, 340 um east of the pin (release 2.0 has
   it at 327 um too), through the input buffer, two inverters and a slew
   buffer with 16 to 29 fF each, and a register clock 73 ps before the mean
   arrival that the port budget counts from; then 22 paths into lane 0's
   first FMA stage from ``rdet_lane`` (-10 to -36 ps). The repair had timed
   the nets it changed on estimates until they were routed again. The route
   stage now repairs setup once more on the repaired routes when they fail
   setup (P51). A layout whose routes meet setup is not touched, and the
   compact layout's DEF is the same with and without that change.

3. **Release 2.0's outline, the release layout.** The second repair gave
   0.0 ps on global routes with no overflow, and routing +8.8 ps with no
   router marker; the ECO stage left setup at +8.8 ps and hold at +27.4 /
   +10.4 ps. Final DEF sha256 3991d1f08ea7 (eco/base_layout.sha256),
   ``make check-pin-table`` passes on it.

4. **Compact layout.** Built once with pins from the same table: routing
   +2.1 ps (+2.4 ps on global routes, so no second repair), the ECO stage
   +2.1 ps and +29.6 / +11.0 ps of hold. Final DEF sha256 0b329b9156a6
   (eco/base_layout_compact.sha256).

.. list-table:: The flow's own timing (SS with 5% derates; hold at SS / FF)
   :header-rows: 1

   * - stage
     - release 2.0's outline: setup, hold (ps)
     - compact: setup, hold (ps)
   * - clock tree, chains, hold repair
     - +11.7, +24.8 / +9.1
     - +19.2, +24.7 / +9.6
   * - global route after repair
     - 0.0 (after the second repair), +27.0 / +10.0
     - +2.4, +27.2 / +9.2
   * - route (0 router markers)
     - +8.8, +23.1 / +10.4
     - +2.1, +27.4 / +10.4
   * - ECO stage (0 router markers after fill)
     - +8.8, +27.4 / +10.4
     - +2.1, +29.6 / +11.0
   * - cell area, utilization over the core
     - 15,575.8 um2, 58.7%
     - 15,452.2 um2, 68.5%

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on both layouts, which ran the three
configurations one after the other and both layouts' own checks beside them
(build/own_checks.log); the records are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - tsu (0.943 ns)
     - tsu_1200 (0.833 ns)
     - tsu_compact (0.833 ns)
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup at SS, func / shift
     - +124.8 ps / +4.71 ns
     - +14.8 ps / +4.71 ns
     - +11.1 ps / +4.89 ns
   * - hold at SS / TT / FF
     - +27.3 / +17.3 / +10.3 ps
     - the same layout
     - +28.7 / +18.5 / +10.3 ps
   * - clock latency (SS), skew, port skew
     - 306 ps, 58.6 ps, 21.4 ps
     - the same layout
     - 301 ps, 43.7 ps, 25.9 ps
   * - workload power, clock tree in (an estimate)
     - 54.29 mW with 5 mW for each SRAM
     - 61.21 mW with 5.66 mW for each SRAM
     - 61.16 mW with 5.66 mW for each SRAM
   * - static drop, worst rail (an estimate)
     - 11.1 mV, 1.58% of 0.70 V
     - 12.5 mV, 1.78% of 0.70 V
     - 12.0 mV, 1.71% of 0.70 V, 1.90% of 0.63 V
   * - cells after synthesis, placed, cell area
     - 85,031, 100,326, 15,575.8 um2
     - the same layout
     - 85,031, 99,080, 15,452.2 um2
   * - routed wire, vias
     - 1,094,414 um, 1,120,971
     - the same layout
     - 993,742 um, 1,127,605
   * - bench figures
     - plane latency 40, read latency 5, 72 and 18 lane-cycles
     - the same
     - the same
   * - coverage, mutants
     - 100% lines and branches, 100% of mutants and control mutants
     - the same
     - the same

The worst setup path at 0.833 ns on release 2.0's outline is in lane 0's FMA
(``st1_row[2][29]`` to ``st2_middle_sum_plus_one[1][15]``), and the worst
hold at FF is a scan input in the reciprocal (``st05_quotient[1]``, SI, from
``st05_remainder[0]``). Setup at 0.833 ns is 16.8 ps lower than release
2.0's (+31.6 ps); in run 18 a pin shift of 0.05 um alone moved one
placement's WNS by 20 ps. Hold at FF is 1.2 ps higher and meets the
project's own 10 ps margin.

On the compact layout the worst setup path is in the reciprocal
(``st01_fraction[8]`` to ``st02_remainder[33]``, +11.1 ps, 4.2 ps less than
release 2.1's), and the worst hold at FF a scan input of the port registers
(``port_data[111]``, SI, from ``port_data[119]``, +10.3 ps). That meets the
own 10 ps margin, which release 2.1's compact layout missed by 0.9 ps
(P47), with the hold margin setting unchanged.

Own checks
----------

From build/own_checks.log of the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - release 2.0's outline
     - compact
   * - scan-shift, reset-xcheck(-final)
     - 8 of 8 chains; 16 of 16 control outputs known on the RTL and on the
       final netlist
     - 8 of 8 chains; 16 of 16 on the final netlist
   * - layout-reports
     - STAGE BALANCE PASS, slowest rank recip_06 659.1 ps, widest gap
       150.1 ps (fma_1), limit 166.6; FANOUT PASS, 586 registers in 388
       signals, 18 loads at most on a net and behind its buffers
     - STAGE BALANCE PASS, slowest rank 655.2 ps, widest gap 125.6 ps
       (fma_1); FANOUT PASS, 586 registers, 18 loads at most
   * - slvt-final
     - 14.2%
     - 13.4%
   * - check-floorplan-final, pin order
     - every check met
     - every check met; pin order against release 2.0's abstract, and
       its swapped-pair bad inputs fail
   * - view-check
     - 0 of 2,304 figures outside 2 ps at SS and at FF
     - 0 of 2,304 figures outside 2 ps at SS and at FF
   * - spare-report, spare-report-bad
     - 780 spares in 52 clusters, all free, every type within 25.2 um
     - 705 spares in 47 clusters, all free, every type within 25.3 um
   * - eco-faults, equiv-final
     - every bad input fails; the final netlist is equivalent to the RTL
     - every bad input fails; the final netlist is equivalent to the RTL
   * - check-pin-table
     - the final DEF has the pins of release 2.0's table
     - \-

Broadcast clones
----------------

The four select copies drive 3, 2, 2 and 4 loads on release 2.0's outline,
with +113.8 ps or more routed and +51.5 ps placed; merged on the placed
database into one register they drive 8 and keep +18.6 ps. Synthesis now
builds the determinant's select through logic that the copies drive, where
with three copies the select fanned out to 57 loads behind buffers. The
compact layout's copies have +107.7 ps routed, +66.6 ps placed and +42.2 ps
merged. No other group changed its copies; the largest count on a net or
behind its buffers is 18, in the lane selects.

Case check
----------

``make check-case-flags`` failed on the new reset run (``resets.*.hex``:
1,666 expect lines before and 1,986 after). The check now takes a case
named in CASES_GROWN (``resets``) with one inserted block and compares every
other line as before::

    resets.expect.hex: 320 lines inserted after line 1666 (grown case)
    resets.ops.hex: 308 lines inserted after line 2103 (grown case)
    resets.shared.hex: 120 lines inserted after line 598 (grown case)
    check_case_flags: PASS, 33 case files compared

It fails on a line changed outside the block of a grown case, on a line
added to another case, and on an expect file whose count line is wrong.

Release 1.3.1's open item
-------------------------

The frozen check of release 1.3.1 was run again (``signoff run
signoff/tsu_eco.toml --only frozen`` in a clone of e48cc07 whose base DEF
has its recorded sha256 01f7f1e12192, sign-off command 1.6d)::

    OPEN  frozen       11 of 12 items passed, 130 s
            fail layer/M1: 12 changes: _019221_ (VIA12 new at 247.185 0.891), ...

The same 12 V1 vias are counted as M1 changes, so the item stays open as a
fault of the command.
