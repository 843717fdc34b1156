Reciprocal ranks and the top of the stage window
================================================

In run 07 the reciprocal's twelve ranks made the top of the plane path's stage
window (661 to 758 ps after routing), with ``sub_2`` (717 ps) and ``fma_2``
(713 ps) next. Every rank from 2 to 11 holds two or three restoring steps in
series, each a 35-bit carry-propagate subtraction and its select, so a faster
recurrence looked like the way to bring the window down. We tried that, found
that synthesis and layout take the time back, and kept two smaller changes.

All figures below are the stage report's worst path into each rank, in ps at
SS, from the launch register's output to D. They were taken at three points of
one flow at 4 threads: the synthesized netlist without wires, the placed
layout (``make place``, estimated wires, ideal clocks) and the layout after the
clock tree and its repair (``build/cts``, read with estimated wires and ideal
clocks). Nothing here was routed, so no figure compares directly with run 07.

Parallel trials
---------------

The first candidate replaced each pair of radix-2 steps with one radix-4 step
whose three trials (4r - m, 4r - 2m, 4r - 3m) run side by side. Two ranks took
a radix-8 step with seven trials, each at most a three-input sum, so that the
24 quotient bits after the leading one still fit into ranks 2 to 12. Rank 2
folded the leading quotient bit into its trials (16 - (8 + k)m), which removed
the negation that run 07's slowest rank starts with. It passed the unit test
(3,567 vectors) and the model tests.

It did not make any rank faster. Synthesis spends all spare time on area, so
the shallower ranks came back at the clock (686 to 756 ps against 702 to
755 ps) with 1,503 more cells. Built alone, the unit shows the trade. At the
943 ps clock both forms land at 648 to 719 ps, the parallel one with
1,013 um2 of cells against 828 um2. With the clock set to 800 ps the serial
form reaches 590 to 635 ps for 835 um2 and misses that clock by 43 ps, while
the parallel form meets it at 558 to 611 ps for 1,032 um2. At 700 ps they
reach 508 to 559 ps (867 um2, 69 ps short) and 449 to 498 ps (1,098 um2). The
serial recurrence is the cheaper one for any rank above about 550 ps, and
below that the ranks would be thin. After placement one rank of the parallel
form reached 970 ps (``rdet``, behind a long wire to its register). After the
clock tree, with the margin and subtractor change below, its ranks lay at 723
to 806 ps against 719 to 810 ps for the serial form. We dropped it.

Synthesis margin
----------------

Because the cause is the synthesis target and not the depth of the ranks, the
synthesis script now gives the reciprocal's capture registers a margin of
110 ps. The ranks then come out at 627 to 707 ps at synthesis, for 433 more
cells and 0.16% more cell area (22,644 against 22,608 um2), and synthesis
still meets the clock by its own estimate. A margin of 250 ps took the ranks
to 521 to 618 ps but made synthesis miss the clock by 60 ps, which slowed
``sub_1`` and ``sub_2`` with it, so we kept 110 ps.

Layout keeps little of it. In the layout of the margin with the subtractor
trial, placement swapped about
3,200 of the 10,711 SLVT cells of synthesis for slower ones, and the repair
after the clock tree resized 65,415 instances, 50,989 of them by threshold
voltage. Every path is sized again to the layout's own clock target, and a
rank that synthesis had left with room ends near the clock as before. After
the clock tree the reciprocal's slowest rank fell from 826.6 ps to 784.3,
793.1 and 810.1 ps in three runs with a margin, and its mean rank from
775.6 ps to between 754.0 and 765.6 ps. Stages that did not change
(``context``, ``fma_1``) moved by up to 44 ps between the same runs, so the
gain is real in direction but about as large as the spread.

Subtractor stage 2
------------------

``sub_2`` ended at ``st2_exponent``, which waited for the 28-bit sum, the
leading-zero count and a 10-bit subtraction in series. In this trial the subtraction of the count moved into the rounding stage, beside
the normalizing shift, and ``st2_exponent`` held the larger exponent plus
one. After the clock tree ``sub_2`` went from 804.2 to 772.6 ps and
``attribute_out`` from 710.5 to 720.4 ps. The FP tests (8,278 FMA and 4,000
subtractor vectors), the input stage and plane path benches and the
top-level bench passed. This commit did not land. The subtractor change that
landed goes one step further and also finishes the leading-zero count in the
rounding stage (run 08).

The FMA was not changed. We tried four carry-propagate segments of 19, 19,
19 and 18 bits in stage 2 in place of three of 25 bits, with a third level of
carry select in stage 3, and it passed the FP tests. Built alone with a
margin on the stage 2 registers, so that synthesis pushes that stage, stage 2
reached 549 against 559 ps (150 ps margin) and 479 against 508 ps (250 ps
margin), and stage 3 grew from 583 to 638 ps and from 614 to 629 ps, at about
the same area. A gain of 10 to 30 ps is smaller than the spread between our
layouts, and ``fma_2`` (731 to 765 ps after the clock tree) already lay below
the reciprocal and ``sub_2``, so we left the FMA as it was.

Figures
-------

The columns are the start of this work (93ef8f1), the parallel trials on
93ef8f1, the 110 ps margin, a 250 ps margin, the margin with the
subtractor trial and the 830 ps limit described below, which
replaced the margin in that trial. After the clock tree the parallel trials
ran on top of the margin with the subtractor trial, and they were not taken through the clock tree on
93ef8f1.

At synthesis:

=================  ==========  ==========  ==========  ==========  ==========  ==========
rank                  93ef8f1    parallel  margin 110  margin 250  +subtract.   limit 830
=================  ==========  ==========  ==========  ==========  ==========  ==========
``recip_01``            703.2       686.1       657.7       532.6       602.7       671.5
``recip_02``            722.2       749.2       626.5       556.6       638.4       637.7
``recip_03``            703.1       710.3       635.0       565.6       623.0       621.4
``recip_04``            745.2       718.6       669.6       617.6       644.3       674.3
``recip_05``            751.9       718.0       629.1       575.1       648.0       579.4
``recip_06``            728.2       743.0       642.3       566.8       636.3       620.1
``recip_07``            743.1       744.1       684.9       542.6       606.3       640.8
``recip_08``            755.2       725.5       706.6       566.6       634.6       650.0
``recip_09``            744.6       742.8       628.3       545.4       600.0       644.3
``recip_10``            740.6       755.7       662.0       567.3       637.9       613.1
``recip_11``            716.8       744.2       680.2       567.5       610.0       628.0
``recip_12``            701.8       730.6       658.4       520.6       592.2       626.3
``sub_1``               707.1       812.8       718.6       799.8       754.1       695.4
``sub_2``               728.8       718.0       728.8       761.0       691.6       703.0
``attribute_out``       678.0       682.2       687.3       733.3       713.0       700.5
``fma_2``               766.0       733.2       735.4       766.1       731.4       710.9
``fma_3``               677.2       664.3       657.1       689.7       624.1       674.3
``descriptor``          421.6       409.0       401.0       521.7       397.4       397.5
slowest stage           766.0       812.8       735.4       799.8       754.1       710.9
cells                  78,227      79,730      78,660      78,697      79,053      79,043
=================  ==========  ==========  ==========  ==========  ==========  ==========

After placement:

=================  ==========  ==========  ==========  ==========  ==========  ==========
rank                  93ef8f1    parallel  margin 110  margin 250  +subtract.   limit 830
=================  ==========  ==========  ==========  ==========  ==========  ==========
``recip_01``            790.6       758.2       763.5       808.5       733.7       794.3
``recip_02``            869.2       824.4       872.9       875.9       854.3       766.4
``recip_03``            857.4       838.3       807.3       816.9       820.4       734.3
``recip_04``            870.7       790.1       849.0       832.4       870.5       742.4
``recip_05``            862.2       769.6       826.7       801.3       795.7       692.7
``recip_06``            852.8       843.2       822.2       806.5       785.2       715.2
``recip_07``            846.4       863.8       836.5       758.3       809.0       740.4
``recip_08``            854.6       801.9       856.0       833.5       856.9       737.0
``recip_09``            812.0       842.8       820.3       790.3       757.4       714.2
``recip_10``            833.3       822.9       797.0       789.0       783.4       739.0
``recip_11``            823.2       822.9       802.3       817.3       779.0       759.1
``recip_12``            821.7       970.0       892.6       801.9       810.6       820.2
``sub_1``               824.7       841.3       832.7       850.4       783.6       813.3
``sub_2``               859.8       809.5       862.2       809.3       797.3       829.2
``attribute_out``       793.8       826.2       777.6       792.4       836.4       817.1
``fma_2``               852.2       794.1       838.2       795.3       827.9       826.8
``fma_3``               718.9       718.9       704.2       748.0       707.2       736.4
``descriptor``          688.0       691.8       693.8       628.7       630.6       738.4
slowest stage           870.7       970.0       892.6       875.9       870.5       853.7
setup WNS               -69.6      -183.9      -126.4       -82.6       -61.7      -130.1
=================  ==========  ==========  ==========  ==========  ==========  ==========

After the clock tree and its repair:

=================  ==========  ==========  ==========  ==========  ==========  ==========
rank                  93ef8f1  margin 110  margin 250  +subtract.    parallel   limit 830
=================  ==========  ==========  ==========  ==========  ==========  ==========
``recip_01``            754.9       761.0       722.2       720.9       735.2       754.5
``recip_02``            826.6       784.3       749.2       785.5       806.0       693.1
``recip_03``            772.9       775.2       773.9       759.7       776.6       641.0
``recip_04``            785.6       773.2       775.5       810.1       758.4       673.3
``recip_05``            747.7       757.7       779.8       739.3       742.6       654.6
``recip_06``            782.4       746.7       780.3       726.9       725.5       634.5
``recip_07``            793.7       765.0       752.6       752.7       797.3       667.3
``recip_08``            803.4       781.5       793.1       785.7       724.2       681.9
``recip_09``            772.5       755.9       765.0       722.8       780.6       654.8
``recip_10``            773.4       773.7       790.2       765.7       776.4       670.8
``recip_11``            738.2       755.2       772.2       760.4       760.5       643.7
``recip_12``            755.7       721.6       733.3       718.7       723.0       611.8
``sub_1``               775.6       770.5       754.8       765.4       757.9       773.9
``sub_2``               805.5       804.2       784.2       772.6       780.2       790.0
``attribute_out``       707.9       710.5       715.5       720.4       707.1       709.3
``fma_2``               765.3       751.3       752.4       731.5       761.0       761.6
``fma_3``               686.9       691.8       635.4       709.6       663.7       645.9
``descriptor``          631.7       595.3       558.2       592.6       532.6       571.8
slowest stage           826.6       804.2       793.1       810.1       806.0       790.0
=================  ==========  ==========  ==========  ==========  ==========  ==========

A limit that layout sees
------------------------

As a trial, we put the limit into the timing constraints instead of the
margin: 830 ps from any register of the reciprocal to the next, so that
synthesis, the repair after placement and the repair after the clock tree all
see it. After the clock tree ranks 2 to 12 lay at 612 to 693 ps, inside the
window that we were after, and their paths met the limit with 22 ps to spare
(propagated clocks, estimated wires), while the whole design had a setup WNS
of -4.4 ps at that point. Rank 1 stayed at 755 ps because its paths start
outside the reciprocal, where the limit does not apply. The window's top
moved to ``sub_2`` (790 ps) and ``sub_1`` (774 ps).

We did not keep it. Sign-off times the same constraints, so the limit becomes
a sign-off requirement on the reciprocal's registers, and the sign-off command
was not run on such a layout. If the limit is taken up, the synthesis margin
becomes redundant, and rank 1 needs its own start points in the limit.

What came of it
---------------

None of these trials landed. The reciprocal keeps its serial form and the
synthesis script keeps no margin, because a routed layout with the 110 ps
margin had the same slowest rank as one without it, at 2% more cell area
(run 08). The reciprocal's ranks lay at 719 to 810 ps after the clock tree
with the margin, so they do not come down to 560 to 680 ps without a limit
that sign-off would also have to meet. The subtractor change that landed is
the one of run 08, and the stage report by rank of that run replaces the
groups (``attribute_out``, ``descriptor``, ``broadcast``) named above.

No layout of these trials was routed and sign-off was not run on them. The
synthesized netlist of the margin with the subtractor trial was proved equal
to the RTL (``make equiv``), and the two- and three-lane benches passed. The
formal proofs and the four-state reset check were not run. That synthesis
has 393 more cells (34 um2) than the margin alone, more than the eight moved
subtractions explain, and we did not trace them.
