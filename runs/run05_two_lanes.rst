Run 05: first layout of the two-lane freeze
===========================================

The RTL was frozen at commit 0e767af (two lanes, ungated port registers, the
reciprocal's even stages, the attribute and context ranks loaded from their
arithmetic) with the outline 478.710 x 94.500 um (commit c8d64f3). The flow
of commit 10a56b1, which stitches the scan chains after the clock tree, took
it from synthesis to GDS in 4 minutes 13 seconds at 8 threads. The whole
sign-off command then ran on that layout, and the project's own checks after
it.

.. image:: run05_units.png

Sign-off
--------

Every check passed except ``record``, which compares the figures with
runs/signoff.csv, the record of run 03's design. The design changed on
purpose (two lanes, a smaller outline), so the record no longer applies:

::

    FAIL  record       11 of 22 items passed, 0 s
            fail bench_lanes: 2, recorded as 3 (within 0.06)
            fail bench_plane_latency: 40, recorded as 37 (within 0.74)
            fail die_area_um2: 45238, recorded as 47144 (within 943)
            fail synth_cells: 78305, recorded as 83754 (within 1.68e+03)
    SIGNOFF FAIL tsu (not signed off): 28 passed; failed: record

The record file was removed at the next freeze, so that the next whole run
writes the figures of the frozen design.

.. list-table:: Figures, run 03 (three lanes) against run 05 (two lanes)
   :header-rows: 1

   * - figure
     - run 03
     - run 05
   * - cells after synthesis
     - 83,754
     - 78,305
   * - die
     - 47,144 um2
     - 45,238 um2
   * - cell area, utilization
     - 16,156 um2, 57.6%
     - 14,614 um2, 56.6%
   * - setup slack, func SS
     - +27.6 ps
     - +8.2 ps
   * - hold slack, SS / FF
     - +26.2 / +11.3 ps
     - +29.7 / +12.0 ps
   * - clock latency, skew, port skew
     - 310, 47.8, 14.0 ps
     - 299, 43.0, 16.3 ps
   * - workload power
     - 80.6 mW
     - 77.0 mW
   * - static drop, worst rail
     - 1.96%
     - 2.36% (16.5 mV)
   * - mutants, all / control
     - 30 of 30, 18 of 20
     - 96.7%, 100%
   * - hold buffers (project's hold report)
     - 10,190, 7,693 of them on scan paths
     - 3,098, 83 on scan paths, 480 into the macros

Own checks
----------

Scan shift through all eight chains passed (8 of 8), the four-state reset
check passed (16 of 16), the SLVT share is 14.0% and the floorplan check
passed. Equivalence of the CI flow's placed netlist with the RTL passed.
The stage report failed on three groups:

::

    broadcast        467.9     275.8     192  u_plane_path.u_plane_context.bc_offset[4]$_DFF_P_/D  THIN
    fma_4            526.5     217.1    1654  u_plane_path.u_write_stage.g_eye[1].gather_second0[26]$_DFF_P_/D  THIN
    descriptor       360.1     383.6     259  u_plane_path.u_write_stage.desc_data[124]$_DFF_P_/D  THIN
    slowest stage 743.6 ps, limit 188.6 ps below it

The reciprocal (621 to 744 ps), the subtractors, the delta registers (592
ps) and the triangle context (604 ps) were inside the limit, where the
reciprocal's rounding stage, the context and the delta registers had been
311, 422 and 654 ps below it on run 04's layout.

Diagnosis and fix
-----------------

The two-lane gather registers load from the FMA's last stage, which had the
least logic of the four (rounding and packing). Part of stage 2's adders went
to stage 3, and the fine normalising shift to stage 4. A routed trial of that
RTL with the same scripts (build folder of its own, not a record of its own)
gave:

.. list-table:: FMA stages on the routed layout (ps)
   :header-rows: 1

   * - stage
     - run 05
     - trial
   * - fma_1
     - 590.3
     - 593.9
   * - fma_2
     - 722.5
     - 726.5
   * - fma_3
     - 601.5
     - 589.6
   * - fma_4
     - 526.5 (thin)
     - 580.3
   * - broadcast
     - 467.9 (thin)
     - 479.3 (thin)
   * - descriptor
     - 360.1 (thin)
     - 312.5 (thin)
   * - slowest stage
     - 743.6
     - 746.5

The change was frozen at 7cbc913 with a new outline (run 06). The broadcast
and descriptor registers stay thin, because neither has arithmetic of its
own to take over: the broadcast registers take a region's offset and scale
through a select, and the descriptor register takes fields held since
acceptance.

Hold repair at its cause
------------------------

Before this run, the flow's scan stitching moved from global placement to
after the clock tree, in the order of the tree's leaves, and the bank clock
buffers moved to the tree net nearest each bank. Both flows were run on the
netlist of run 04 (commit 5eaab27) in trial folders, and the hold buffers of
each layout after its ECO were classed by scripts/hold_buffer_report.tcl:

.. list-table:: Hold buffers on run 04's netlist, before and after
   :header-rows: 1

   * - figure
     - stitched after placement
     - stitched after the tree
   * - scan shift hold buffers
     - 7,693 (605.3 um2)
     - 73 (5.5 um2)
   * - functional
     - 800 (59.6 um2)
     - 2,261 (174.8 um2)
   * - SRAM inputs
     - 1,269 (99.2 um2)
     - 93 (7.0 um2)
   * - other (ports, scan_en, resets)
     - 428 (36.1 um2)
     - 632 (53.5 um2)
   * - all hold buffers
     - 10,190 (800.2 um2)
     - 3,059 (240.8 um2)
   * - total cell area after the ECO
     - 16,155.6 um2
     - 15,633.7 um2
   * - setup, hold SS, hold FF after the ECO
     - +9.4, +26.1, +11.9 ps
     - +13.2, +31.6, +12.5 ps
   * - workload power (sign-off power check)
     - 80.63 mW (run 03)
     - 80.65 mW

The functional share rose. Most of it is padding to the 10 ps hold margin at
global route on registers of the triangle context, the banks and the write
stage, which the old scan buffers on shared QN nets had covered as a side
effect; the cause was not examined further. The before power is run 03's
figure on the same layout, not a new run.

Ten worst setup paths at SS
---------------------------

From the sign-off run's timing of func mode at SS (scripts/worst_paths.py):

::

    slack (ps) | from | to
    +8.2 | u_input_stage.u_edge.g_eye[1].u_eye.c0[1]$_DFF_P_/QN | u_input_stage.u_edge.g_eye[1].u_eye.g_group[0].u_group[0][33]$_DFF_P_/D
    +9.4 | u_input_stage.u_edge.g_eye[1].u_eye.c0[1]$_DFF_P_/QN | u_input_stage.u_edge.g_eye[1].u_eye.g_group[2].u_group[0][33]$_DFF_P_/D
    +9.9 | u_input_stage.u_edge.g_eye[1].u_eye.c0[1]$_DFF_P_/QN | u_input_stage.u_edge.g_eye[1].u_eye.g_group[1].u_group[0][33]$_DFF_P_/D
    +20.3 | rd0_req_valid | u_banks.u_port0.head_release$_DFFE_PP_/D
    +21.5 | u_input_stage.u_edge.g_eye[1].u_eye.c0[1]$_DFF_P_/QN | u_input_stage.u_edge.g_eye[1].u_eye.g_group[0].u_group[0][32]$_DFF_P_/D
    +22.8 | u_input_stage.u_edge.g_eye[1].u_eye.c0[1]$_DFF_P_/QN | u_input_stage.u_edge.g_eye[1].u_eye.g_group[2].u_group[0][32]$_DFF_P_/D
    +23.4 | u_input_stage.u_edge.g_eye[1].u_eye.c0[1]$_DFF_P_/QN | u_input_stage.u_edge.g_eye[1].u_eye.g_group[1].u_group[0][32]$_DFF_P_/D
    +26.1 | u_plane_path.u_lane1.u_fma.st1_row[3][38]$_DFF_P_/QN | u_plane_path.u_lane1.u_fma.st2_high_sum_plus_one[31]$_DFF_P_/D
    +27.5 | u_plane_path.u_lane0.u_fma.st1_addend[2]$_DFF_P_/QN | u_plane_path.u_lane0.u_fma.st2_total_low[37]$_DFF_P_/D
    +29.3 | u_plane_path.u_lane0.u_fma.st1_addend[2]$_DFF_P_/QN | u_plane_path.u_lane0.u_fma.st2_total_low[36]$_DFF_P_/D

Six of the ten are the edge unit's corner sums u = A x + C of eye 1, whose
34-bit adder takes the edge constant from its register across the unit and
ends at the sign bit; the worst is their carry into bits 32 and 33. One is
the read port's request valid, which arrives 470 ps into the cycle and
steers the port's head register. The FMA paths are stage 2's final adders,
which the rebalance of run 06 splits into segments.

Not run
-------

The fanout report and the hand-off views were not run on this layout. The flow's placed netlist was checked for equivalence;
the routed netlist was checked by the sign-off command's own equiv and rtl
checks.
