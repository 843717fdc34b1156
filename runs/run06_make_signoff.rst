Run 06: make signoff from a clean checkout of the second freeze
===============================================================

A fresh clone of commit 10cd476 (RTL frozen at 7cbc913, outline 479.628 x
94.500 um) ran ``make signoff THREADS=8`` with an empty build folder:
synthesis, the layout to GDS, the views, the whole sign-off command and the
project's own checks. The clone lay outside the project's parent folder, so
the command's lock check had nothing to compare (N/A); the same limits file
is compared in run 07.

Sign-off
--------

Every check of the command passed but one. The record check refused to run,
because runs/signoff.csv had been removed at the freeze and the command
writes a new record only in a run of its own:

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tsu: run once with --record, and commit it
    SIGNOFF FAIL tsu (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The fix was a whole run with ``--record`` on this layout (run 06b below),
whose figures were committed as the new record before run 07.

.. list-table:: Figures of run 06 against run 05
   :header-rows: 1

   * - figure
     - run 05
     - run 06
   * - cells after synthesis, flops
     - 78,305, 19,326
     - 78,220, 19,398
   * - die
     - 45,238 um2
     - 45,325 um2
   * - cell area, utilization
     - 14,614 um2, 56.6%
     - 14,659 um2, 56.6%
   * - setup slack, func SS
     - +8.2 ps
     - +17.5 ps
   * - hold slack, SS / FF
     - +29.7 / +12.0 ps
     - +27.9 / +11.9 ps
   * - clock latency, skew, port skew
     - 299, 43.0, 16.3 ps
     - 288, 41.2, 21.5 ps
   * - clock slew (TT)
     - 34.0 ps
     - 33.9 ps
   * - workload power (55.99 mW in the SRAMs)
     - 77.0 mW
     - 76.9 mW
   * - static drop, worst rail
     - 2.36%
     - 2.38% (16.7 mV)
   * - mutants, all / control
     - 96.7%, 100%
     - 93.3%, 100%
   * - hold buffers
     - 3,098
     - 3,478 (scan shift 68, functional 2,468, SRAM inputs 478, other 464; 274.9 um2)

Two mutants of this draw survived (28 of 30 caught, 26 needed): the read
port's head register loading whenever the head is free, and the broadcast
registers' clock gate enable inverted. Both are answered after this run
(see the design review, P16).

Own checks
----------

Scan shift passed on all eight chains (7 x 2,470 or 2,471 flops on clk,
2,107 on pclk), the four-state reset check passed (16 of 16), the SLVT share
is 13.5%, the floorplan check passed and the fanout report passed (521
registers in 388 signals, 18 loads at most on a net). The stage report
failed on two groups:

::

    broadcast        526.5     231.7     192  u_plane_path.u_plane_context.bc_offset[9]$_DFF_P_/D  THIN
    fma_4            609.9     148.2    1654  u_plane_path.u_write_stage.g_eye[0].gather_first3[8]$_DFF_P_/D
    descriptor       364.2     393.9     259  u_plane_path.u_write_stage.desc_data[116]$_DFF_P_/D  THIN
    slowest stage 758.2 ps, limit 188.6 ps below it

The FMA's last stage is now inside the limit (526.5 ps in run 05). The
broadcast registers take a region's offset and scale through a select, and
the descriptor register takes fields that have been held since acceptance.
Neither has arithmetic that could move into it without adding logic, so the
stage-balance target stays in signoff/pending with these figures. It was
missed by three attempts: moving the reciprocal's quotient bits (run 02),
loading the delta, context and reciprocal ranks from their arithmetic with
the selects left out (run 05), and evening out the FMA (this run).

Ten worst setup paths at SS
---------------------------

::

    slack (ps) | from | to
    +17.5 | u_plane_path.u_lane0.u_fma.st1_row[1][2]$_DFF_P_/QN | u_plane_path.u_lane0.u_fma.st2_low_sum[24]$_DFF_P_/D
    +18.2 | u_plane_path.u_lane1.u_fma.st1_addend[28]$_DFF_P_/QN | u_plane_path.u_lane1.u_fma.st2_middle_sum_plus_one[24]$_DFF_P_/D
    +19.3 | u_plane_path.u_lane0.u_fma.st1_row[1][2]$_DFF_P_/QN | u_plane_path.u_lane0.u_fma.st2_low_sum[25]$_DFF_P_/D
    +20.9 | u_plane_path.u_lane0.u_fma.st1_row[1][2]$_DFF_P_/QN | u_plane_path.u_lane0.u_fma.st2_low_sum[23]$_DFF_P_/D
    +21.5 | u_plane_path.u_lane1.u_fma.st1_row[4][26]$_DFF_P_/QN | u_plane_path.u_lane1.u_fma.st2_middle_sum_plus_one[25]$_DFF_P_/D
    +21.6 | u_plane_path.u_lane0.u_fma.st1_row[4][26]$_DFF_P_/QN | u_plane_path.u_lane0.u_fma.st2_middle_sum_plus_one[25]$_DFF_P_/D
    +22.3 | u_plane_path.u_recip.st03_fraction[1]$_DFF_P_/QN | u_plane_path.u_recip.st04_remainder[28]$_DFF_P_/D
    +22.5 | u_plane_path.u_recip.st04_remainder[0]$_DFF_P_/QN | u_plane_path.u_recip.st05_remainder[30]$_DFF_P_/D
    +22.7 | u_plane_path.u_lane1.u_fma.st1_row[4][26]$_DFF_P_/QN | u_plane_path.u_lane1.u_fma.st2_middle_sum_plus_one[24]$_DFF_P_/D
    +22.8 | u_plane_path.u_recip.st03_fraction[1]$_DFF_P_/QN | u_plane_path.u_recip.st04_remainder[32]$_DFF_P_/D

Seven are the FMA's stage 2, where the carry-save tree ends in the 25-bit
segment adders: the Booth rows and the aligned addend meet there, and the
paths end at the segments' top bits. Three are the reciprocal's radix-4
steps in stages 4 and 5. The edge unit's corner sums, the worst paths of
run 05, now have 25 ps or more. Every stage is inside the period, so these
are where the next ECO would look if timing moved, not faults.

Run 06b: the record
-------------------

The whole sign-off command ran once more on this layout with ``--record``
(the command refuses ``--record`` together with ``--release``), in a
checkout inside the project's parent folder so that the lock was compared.
It wrote runs/signoff.csv, which was committed as the record of this design.

Not run
-------

The hand-off views were built, but the model check and the hand-off reports
were made on run 07's layout, which the same commit's flow rebuilt.
