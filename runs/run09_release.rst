Run 09: release 1.1, make signoff from a clean checkout
=========================================================

A fresh clone of commit 923523c, the second RTL freeze, ran ``make signoff``
with an empty build folder: synthesis, the layout to GDS and the views at the
pinned 8 threads, the sign-off command and the project's own checks, in 52
minutes. Its final DEF is byte-for-byte that of run 08's routed layout of
the subtractor change (the same stage report and the same ten worst paths
follow), so the build repeats. The two GDS files differ, and we did not look
into where.

The sign-off command failed on one check, as in run 06, because the record
held the figures of release 1.0:

::

    FAIL  record       21 of 22 items passed, 0 s
            fail bench_plane_latency: 39, recorded as 40 (within 0.8)
    SIGNOFF FAIL tsu (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, and so did every own check. The record run
(``signoff run signoff/tsu.toml --record``, in the same checkout and on the
same layout) gave ``SIGNOFF PASS tsu: 28 passed`` and wrote runs/signoff.csv,
which was committed as 7248779. The release run (``--release``) on the same
layout, from a checkout of 7248779, passed with the record compared:

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 07)
     - release 1.1 (run 09)
   * - cells after synthesis, flops
     - 78,220, 19,398
     - 79,125, 19,462
   * - cell area, utilization
     - 14,659 um2, 56.6%
     - 14,702 um2, 56.7%
   * - setup slack at SS, func and shift
     - +17.5 ps, +4.90 ns
     - +8.0 ps, +4.97 ns
   * - hold slack at SS and FF
     - +27.9 ps, +11.9 ps
     - +30.2 ps, +12.0 ps
   * - clock latency, skew, port skew
     - 288, 41.2, 21.5 ps
     - 301, 34.9, 15.9 ps
   * - workload power (with 5 mW for each SRAM, an estimate)
     - 76.9 mW
     - 77.1 mW
   * - static drop, worst rail (an estimate)
     - 16.7 mV, 2.38%
     - 16.7 mV, 2.38%
   * - plane latency, read latency
     - 40, 5 cycles
     - 39, 5 cycles
   * - triangle and further eye-region cycles x lanes
     - 72, 18
     - 72, 18
   * - coverage, lines and branches
     - 100%, 100%
     - 99.8%, 99.7%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - SLVT share
     - 13.5%
     - 10.2%
   * - stage report, slowest rank and thinnest rank below it
     - 758.2 ps, broadcast 231.7 ps below (FAIL, by name)
     - 744.1 ps, fma_3 162.0 ps below (PASS, by rank)
   * - model check, figures outside 2 ps
     - 2 of 68 outside 5 ps (FAIL)
     - 0 of 2,304 at SS and at FF (PASS)

Own checks: the scan shift passed on all eight chains (2,479 or 2,480 flops
on ``clk``, 2,107 on ``pclk``), the four-state reset check passed 16 of 16,
the fanout report passed (521 registers in 388 signals), the SLVT share is
10.2%, the floorplan check passed, the stage report passed and the model
check passed at both corners.

Setup paths
-----------

The ten worst setup paths at SS in the func mode:

::

    +8.0 | rd1_req_valid | u_banks.u_port1.skid_bank[0]$_DFFE_PP_/D
    +26.4 | u_plane_path.u_lane1.u_fma.st1_row[2][13]$_DFF_P_/QN | u_plane_path.u_lane1.u_fma.st2_low_sum[25]$_DFF_P_/D
    +30.0 | u_plane_path.u_lane0.u_fma.st1_row[0][25]$_DFF_P_/QN | u_plane_path.u_lane0.u_fma.st2_middle_sum_plus_one[21]$_DFF_P_/D
    +30.6 | u_plane_path.u_lane1.u_fma.st1_row[2][13]$_DFF_P_/QN | u_plane_path.u_lane1.u_fma.st2_low_sum[24]$_DFF_P_/D
    +32.4 | u_plane_path.u_lane1.u_fma.st1_row[2][13]$_DFF_P_/QN | u_plane_path.u_lane1.u_fma.st2_low_sum[23]$_DFF_P_/D
    +33.0 | u_plane_path.u_recip.st11_fraction[0]$_DFF_P_/QN | u_plane_path.u_recip.rdet[12]$_DFF_P_/D
    +33.3 | u_plane_path.u_recip.st11_fraction[0]$_DFF_P_/QN | u_plane_path.u_recip.rdet[13]$_DFF_P_/D
    +33.9 | u_plane_path.u_recip.st10_remainder[0]$_DFF_P_/QN | u_plane_path.u_recip.st11_remainder[32]$_DFF_P_/D
    +34.4 | u_plane_path.u_lane0.u_fma.st1_row[0][25]$_DFF_P_/QN | u_plane_path.u_lane0.u_fma.st2_middle_sum_plus_one[22]$_DFF_P_/D
    +34.6 | u_plane_path.u_lane0.u_fma.st1_row[0][25]$_DFF_P_/QN | u_plane_path.u_lane0.u_fma.st2_middle_sum_plus_one[24]$_DFF_P_/D

The worst is the read port 1 input path from ``rd1_req_valid`` through the
port's accept logic into the skid register's load mux. Its data path holds
four hold buffers (about 140 ps) that the hold repair put in at FF, where
the input's minimum delay is zero against a clock that arrives 301 ps into
the block, so setup keeps only 8.0 ps. The next nine paths are the FMA's
second stage (the partial product rows into the carry-select sums) and the
reciprocal's last two ranks (the last quotient step and the rounding).
Release 1.0's worst paths had the same two causes inside the plane path.

Stage report
------------

::

    rank              delay_ps  below_ps    ends  worst_endpoint
    acceptance           597.6     146.4     779  u_input_stage.u_attribute.d1z_d1q[0][9]$_DFF_P_/D
    recip_01             688.7      55.3      41  u_plane_path.u_recip.st01_fraction[2]$_DFF_P_/D
    recip_05             744.1       0.0      84  u_plane_path.u_recip.st05_remainder[27]$_DFF_P_/D
    sub_1                699.3      44.8     520  u_input_stage.u_attribute.g_subtractor[0].u_subtractor.st1_smaller[4]$_DFF_P_/D
    sub_2                718.9      25.1     456  u_input_stage.u_attribute.g_subtractor[6].u_subtractor.st2_byte_zeros[3][0]$_DFF_P_/D
    fma_1                596.4     147.7     934  u_plane_path.u_lane0.u_fma.st1_row[2][22]$_DFF_P_/D
    fma_2                715.3      28.8     340  u_plane_path.u_lane1.u_fma.st2_low_sum[25]$_DFF_P_/D
    fma_3                582.1     162.0     196  u_plane_path.u_lane0.u_fma.st3_leading_zeros[0]$_DFF_P_/D
    operands             691.0      53.0    3228  u_plane_path.u_recip.rdet[12]$_DFF_P_/D
    outputs              660.5      83.5    1951  u_input_stage.u_attribute.shared_d2[22]$_DFF_P_/D
    slowest rank 744.1 ps, limit 188.6 ps below it; 9319 plane-path registers in ranks
    STAGE BALANCE PASS

(recip_02 to recip_11 lie between 693.6 and 742.5 ps; the full report is
build/reports/stage_report.txt.) Inside their ranks the broadcast group
reaches 521.3 ps and the descriptor group 336.9 ps.

What was not met or not run
---------------------------

The coverage check passed, but one branch of the subtractor was not reached
by the top-level bench: the flush of a result below the smallest normal
(``final_exponent <= 0`` in the rounding stage). The unit vectors of the
subtractor cover it. Release 1.0's bench had reached it only through data on
idle beats, which the descriptor's earlier timing moved. After this run the
degenerate run of the bench gained four triangles whose shared deltas flush
to zero (run 10 measures the coverage again).

The mutant draw's one survivor is the early broadcast gate's enable
inverted, which the early gate proof shows equivalent in the two-lane build
and the three-lane bench catches (make test-formal, make
test-mutant-lanes3).

New checks seen to fail
-----------------------

Each check added for this release was run once on a bad input:

* The stage report by rank, with the broadcast group taken out of a copy of
  the script: ``FAIL 192 plane-path registers in no rank`` (run 08).
* The model check, with one arc of a model edited (``in_data[17]``): a MISS
  at +4.91 ps, and with a row of the flat table dropped or unreadable: an
  error each (record of the rewritten models).
* The stamp check of the report targets, with a comment added to
  flow/tsu/route.tcl: ``route: build/route is stale against its inputs
  (stamp differs); run make final first``, with no stage folder touched.
* The early gate proof, with the gate's enable replaced by a
  non-equivalent one: a counterexample at step 55 and ``early_gate proof:
  FAIL``.
* The three-lane mutant test, with an equivalent edit in place of the
  mutant: ``FAIL, no run of the bench failed on the mutant``.

What we would try next
----------------------

The read port input path first: its hold buffers sit on the setup path, so
a hold fix placed at the pin side, or a useful-skew delay on the skid
register's clock, would give setup back without touching the logic. Then
the FMA's second stage, whose carry-select sums set the next nine paths, and
the reciprocal's last quotient step and rounding.
