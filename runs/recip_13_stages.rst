Reciprocal in thirteen stages
=============================

At 0.833 ns the reciprocal's ranks lay at 700.1 to 750.7 ps after the
placement's setup repair, most of them above the 725 ps at which a rank has
no negative slack, and before the repair ``rdet`` was the design's second
worst endpoint (-186.4 ps). The three ranks that held a radix-4 and a radix-2 step (``recip_02``,
``recip_04``, ``recip_08``) and ``rdet``, behind a radix-2 step, the guard
trial and a 31-bit increment, came out slowest. Release 2.0 gives the
reciprocal one more stage, and we spread the division so that every stage
after the first takes two quotient bits (specification, Reciprocal
unit). Stage 2 gets bits 2 and 3 from comparisons of the fraction with
constants, stages 3 to 12 take two restoring steps with both second trials
formed before the first bit is known, and stage 13 forms bit 24 and the
guard bit side by side and rounds by picking the upper bits or their
increment.

Both layouts are trial placements (``make place`` at 8 threads, 0.833 ns).
The 13-stage one was built from commit ab51f43 with the sequencer's latency
check relaxed in the working tree only, because the sequencer takes
``RECIP_LATENCY`` 12 until its new slot tables land. The rank figures are the
stage report's worst path into each rank in ps, after the repair on the
placed DEF and before it on a DEF written by a copy of the placement script
that stops just before ``repair_timing``. That copy was not committed. Run on
the baseline (7c2e4d7), it gives figures within 8.4 ps of the baseline
report's own, so both columns before repair come from the same copy.

.. list-table:: Reciprocal ranks, trial placement at 0.833 ns
   :header-rows: 1

   * - rank
     - 7c2e4d7 before repair
     - 7c2e4d7 after repair
     - ab51f43 before repair
     - ab51f43 after repair
   * - ``recip_01``
     - 736.6
     - 700.1
     - 730.8
     - 652.3
   * - ``recip_02``
     - 806.9
     - 732.4
     - 800.5
     - 715.8
   * - ``recip_03``
     - 750.9
     - 705.7
     - 755.5
     - 686.6
   * - ``recip_04``
     - 814.6
     - 749.2
     - 808.9
     - 717.9
   * - ``recip_05``
     - 746.1
     - 726.2
     - 766.1
     - 701.9
   * - ``recip_06``
     - 789.2
     - 750.7
     - 754.1
     - 735.6
   * - ``recip_07``
     - 759.0
     - 740.8
     - 779.2
     - 718.7
   * - ``recip_08``
     - 831.2
     - 750.2
     - 738.3
     - 721.7
   * - ``recip_09``
     - 769.9
     - 740.9
     - 777.5
     - 722.8
   * - ``recip_10``
     - 752.6
     - 712.0
     - 764.4
     - 718.0
   * - ``recip_11``
     - 760.6
     - 741.4
     - 757.8
     - 718.9
   * - ``recip_12``
     - none
     - none
     - 777.0
     - 709.3
   * - ``rdet`` (in ``operands``)
     - 891.9
     - 730.5
     - 911.3
     - 710.9

.. list-table:: Whole layout
   :header-rows: 1

   * - figure
     - 7c2e4d7
     - ab51f43
   * - WNS before repair (ps)
     - -206.0
     - -232.7
   * - TNS before repair (ps)
     - -76,222
     - -100,042
   * - WNS after repair (ps)
     - -63.6
     - -35.3
   * - TNS after repair (ps)
     - -6,053
     - -2,665
   * - SLVT share
     - 11.7%
     - 12.2%
   * - cells at synthesis
     - 79,564
     - 80,110
   * - slowest rank after repair
     - ``fma_2``, 788.3
     - ``recip_06``, 735.6

After the repair the reciprocal's ranks lie at 652.3 to 735.6 ps, with a
mean of 710.0 ps against 731.8 ps before, and ``rdet`` at 710.9 ps. The stage report
passes. Groups ``u_recip -> u_recip`` and ``u_recip -> u_lane1`` still fail
after the repair (96 endpoints, -32.5 ps, and 29, -24.1 ps):

::

    recip_06             735.6       0.0      85  u_plane_path.u_recip.st06_remainder[20]$_DFF_P_/D
    operands             710.9      24.7    3229  u_plane_path.u_recip.rdet[29]$_DFF_P_/D
    slowest rank 735.6 ps, limit 166.6 ps below it; 9405 plane-path registers in ranks
    STAGE BALANCE PASS

The worst paths show why the ranks do not come down further. In
``recip_06`` the second subtraction is a chain of six full adders behind
the first one's carry. Synthesis builds the cheap form wherever its own
estimate sees room (it reported the clock met with 1 ps to spare), as the
record Reciprocal ranks and the top of the stage window found for earlier
forms. Before the repair ``rdet`` is the worst endpoint of the design
(-232.7 ps). The rounding's select and the wire behind it take about 400 ps
of that path, because ``rdet[26]`` is placed about 250 um from stage 12's
registers, towards the lanes that read it. The repair brings the rank to
710.9 ps.

A second trial picked the remainders of stage 2 and of each pair of steps
with AND-OR terms instead of a case and a nested select. In the first
layout the worst path of ``recip_02`` ran from the fraction through the
comparison to the select and only then through an adder, so synthesis had
turned the four sums behind a select into one sum of selected operands. With
AND-OR terms the comparisons no longer lie on that path, but the ranks came
out at 684.8 to 736.2 ps (``recip_02`` 724.1) with ``rdet`` at 711.3 ps,
WNS -296.4 ps before and -40.6 ps after repair, TNS -2,028 ps and SLVT
12.4%. That is within the spread between layouts, so we kept the simpler
form.

Not met or not run
------------------

- The goal of at most about 715 ps after repair is missed by ``recip_06``
  (735.6 ps) and, by 0.8 to 7.8 ps, by ``recip_02``, ``recip_04`` and
  ``recip_07`` to ``recip_11``. The floor of about 560 ps holds.
- No layout was taken through the clock tree or routed, and the sign-off
  command was not run. The equivalence check of the netlist was not run.
- The top-level bench, the plane path unit bench, the early gate proof and
  the reads part of the reciprocal rank gate proof stop at elaboration,
  because the sequencer requires ``RECIP_LATENCY`` 12. The recip part of the
  rank gate proof, which compared every rank with the 12-stage reference of
  abd8897, now takes the working reciprocal with its stage registers on
  ``clk`` as the reference and passes (``PARTS=recip``, commit e789d42).
