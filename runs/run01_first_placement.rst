Run 01: first synthesis and placement
=====================================

Commit 48913b7, the full RTL with LANES = 3, synthesized at SS and placed at the
final clock (0.943 ns) on the outline that the synthesis gives.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 83,758
   * - flops
     - 19,982
   * - clock gates
     - 131
   * - cell area, flops counted as SDFHx1
     - 14,098 um2
   * - macro area
     - 10,622 um2
   * - outline at 53% and 5:1
     - 482.9 x 96.7 um
   * - SLVT share
     - 17.2% (14,399 cells)

The design is 61% over the planned 52,000 cells. The plan's count of about
15,000 flops was close to the 19,982 found, but the cells around them are
larger than expected: the input stage alone is about 40,600 cells (edge unit
multipliers, beat and attribute registers) and the plane path about 30,800.
LANES stays at 3, the only value for which the schedule table exists; with
two lanes the plane path would shrink by roughly 9,000 cells, which still
leaves the design far above 52,000, so the lane count is not the lever here.

Macro orientation
-----------------

The seven macros stand in one row along the north edge. R0 needs a pin
channel beside every macro, while mirrored pairs (MY beside R0) share one
channel between two macros. Both were placed and globally routed:

.. list-table::
   :header-rows: 1

   * - orientation
     - channels
     - first-pass overflow
     - final overflow
     - WNS / TNS (ps)
   * - R0
     - 7 x 23.5 um
     - 18,058 tracks on 10,909 edges
     - 0
     - -179.7 / -28,092
   * - mirrored pairs
     - 4 x 41.2 um
     - 11,456 tracks on 6,649 edges
     - 0
     - -150.9 / -18,731

Mirrored pairs are kept. No orientation turns a macro by 90 degrees, which
the process forbids.

.. image:: run01_place.png

Worst paths
-----------

::

  u_plane_path.u_recip.rdet[0]/D                   -150.94
  u_plane_path.u_lane0.u_fma.st2_total[38]/D        -75.59
  u_plane_path.u_recip.st09_remainder[30]/D         -72.47
  u_input_stage.u_edge.g_eye[0].u_eye.c1[27]/D      -71.79
  u_input_stage.u_attribute...st1_smaller[0]/D      -66.44

The worst path is the reciprocal's last stage: 745 ps of logic (radix-4
step, sticky, rounding) and then about 250 ps of wire and buffers, because
its output register is read by all three lanes along the band. The FMA's
second stage and the edge unit's product and C registers follow. These are
RTL fixes (move quotient bits out of the reciprocal's last stage, rebalance
the FMA stages, split the edge unit's products), made before the clock tree.

The stage report on the synthesized netlist found the plane path's context,
broadcast, select and descriptor registers 250 to 560 ps faster than the
slowest stage, and the fanout report found the reciprocal input select
driving 47 loads; the select now has three copies.

Not run here: clock tree, routing, hold.
