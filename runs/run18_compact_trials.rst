Run 18: floorplan trials of the compact derivative
==================================================

The compact derivative (release 2.1) lays release 2.0's netlist out again in
a 5:1 outline of at most 40,000 um2. Its outline, west end and channel widths
were chosen from three trial floorplans, placed and globally routed at
0.833 ns before the outline was fixed (the specification, section "Compact
derivative").

Outline
-------

``make outline TSU_UTILIZATION=0.64`` on release 2.0's synthesized netlist
(RTL 768ef69; 84,892 cells, 14,088.8 um2 with every flop counted as
SDFHx1, and 10,621.9 um2 of macros) gave 438.696 x 88.020 um: 8,124 sites,
326 rows, 38,613.7 um2, an aspect of 4.98. The macro row's bottom edge lies at
41.040 um, on a row and on a multiple of 2.16 um, so the macros' M4 pins are
on tracks. All three trials use this outline (``flow/tsu/outline_compact.mk``)
and release 2.0's pin order (``flow/tsu/pins_2_0.txt``). They differ in the
west end, which sets the four macro channels' width:

.. list-table:: Trials
   :header-rows: 1

   * - trial
     - west end (um)
     - channels (um)
     - reason
   * - A
     - 85
     - 30.06
     - release 2.0's west end, so the input stage, APB corner, edge unit,
       reciprocal and attribute unit keep their area; channels 25% narrower
   * - B
     - 70
     - 33.81
     - wider channels for the 1,042 M4 pins of each facing macro pair, the
       west end's logic pushed into the band
   * - C
     - 95
     - 27.56
     - more room for the west end's units, narrower channels

Each trial is ``make VARIANT=compact place`` (``FLOW_BUILD`` and
``TSU_WEST_END`` set on the command line for B and C), then
``make place-reports`` (stage and fanout reports on placement wires) and
``make congestion-map`` (the router's heat map after global routing), all
at 8 threads for the stages and 2 to 4 for the reports. The placement stage
ends with a global route of its own, whose overflow is given below.

Results
-------

.. list-table:: Placed at 0.833 ns (SS, ideal clocks, placement wires)
   :header-rows: 1

   * - figure
     - A (85 um)
     - B (70 um)
     - C (95 um)
   * - WNS / TNS before the placement's repair (ps)
     - -109.5 / -16,068.7
     - -128.0 / -24,341.9
     - -145.6 / -33,987.9
   * - WNS / TNS after the repair (ps)
     - 0.0 / 0.0
     - -13.5 / -18.9
     - 0.0 / 0.0
   * - west end: cells, share of its area
     - 5,547 um2, 74.1%
     - 4,899 um2, 79.5%
     - 6,150 um2, 73.6%
   * - utilization over the core after placement
     - 66.7%
     - 66.8%
     - 66.7%
   * - global route: overflow of the first routes, at the end
     - 19,991 tracks, 0
     - 18,250 tracks, 0
     - 13,327 tracks, 0
   * - global route wire length (um)
     - 1,162,985
     - 1,179,549
     - 1,141,972
   * - slowest rank (ps), widest gap below it (ps)
     - 698.6 (fma_2), 84.4 (fma_3)
     - 713.2 (outputs), 84.2 (acceptance)
     - 693.4 (recip_03), 89.5 (sub_2)
   * - fanout report
     - PASS, 18 loads at most
     - not run (see below)
     - PASS, 18 loads at most
   * - floorplan check
     - met
     - 5 misses
     - met

.. list-table:: Heat map cells of the global routes (about 0.57 um square): usage of 80% and more / 100%
   :header-rows: 1

   * - region
     - A (85 um)
     - B (70 um)
     - C (95 um)
   * - west end
     - 92 / 1
     - 26 / 0
     - 159 / 0
   * - band under the macros
     - 11,614 / 21
     - 13,027 / 19
     - 10,341 / 11
   * - channels
     - 323 / 3
     - 305 / 0
     - 290 / 8

Over the macros the heat map counts only the tracks above M4, so those cells
read 82% on average in every trial; they are left out of the comparison.

The maps are ``run18_congestion_w85.png`` (A as finally placed, see below),
``run18_congestion_w70.png`` and ``run18_congestion_w95.png``. In all three
the band under the macros is busiest between the first and the last macro
pair, where the lanes, the write and descriptor stage and the crossbar sit;
the channels themselves are blue (about 26% on average), because their soft
blockages keep logic out and the macro pins leave south on M3, M5 and M7.

B's placement stopped at its floorplan check, so its database was removed
and the fanout report (which needs it) did not run; its stage report was
run on the placed DEF. The five misses are four APB pins (``apb_paddr[2]``
to ``[5]``) legalized 0.1 to 0.7 um east of the 70 um west end, and
``rst_n`` at 208.0 um, 11.3 um from the die's centre (the check allows 10).
Both come from mapping release 2.0's pin places onto a shorter west end.

Choice
------

Trial A was chosen: 85 um west end and 30.06 um channels.

- A had the best timing before the repair (-109.5 ps, against -128.0 and
  -145.6), and the placement's repair met the period, which it did not for
  B (-13.5 ps).
- B packed the west end to 79.5%, and its wider channels did not relieve
  the band, whose full cells went up (13,027 at 80%). It also failed the
  floorplan check.
- C's narrower channels had the most heat-map cells at 100% in the
  channels (8), the place that the specification names as the risk of this
  outline, and the worst TNS before the repair, twice A's.
- The overflow of the first routes favoured C, but every trial ended its
  global route without overflow, so it did not decide.

Placement noise is large against these differences. After the pin clearance
was widened (next section), A was placed again with pins that had moved by
0.05 um at most, and its WNS before the repair moved from -109.5 to -89.8 ps,
its TNS from -16,068.7 to -12,222.2 ps and the first routes' overflow from
19,991 to 12,500 tracks. WNS differences of 20 ps between trials therefore
decide nothing alone; the TNS before the repair differs by more than that
noise (A -16.1 or -12.2 ns, B -24.3 ns, C -34.0 ns), and B's floorplan check
failed outright.

A as finally placed
-------------------

The first route of A left 15 M5 spacing markers at the south edge: pins 48 nm
from the 0.12 um VSS straps, where the spacing table asks 72 nm for that
width (the pin placement had used the layer's 24 nm minimum). The pins now
keep the table's spacing from each strap (commit 2258f21), and A was placed
again in ``build/compact``:

.. list-table:: A placed again at 0.833 ns
   :header-rows: 1

   * - figure
     - value
   * - WNS / TNS before / after the repair (ps)
     - -89.8 / -12,222.2, then 0.0 / 0.0
   * - west end
     - 5,725 um2, 76.5%
   * - global route: overflow of the first routes, at the end; wire length
     - 12,500 tracks, 0; 1,141,993 um
   * - heat map at 80% / 100%: west end, band, channels
     - 52 / 0, 11,454 / 19, 329 / 6
   * - slowest rank, widest gap
     - 714.7 ps (sub_2), 79.2 ps (acceptance); limit 166.6
   * - fanout report
     - PASS, 585 registers in 388 signals, 18 loads at most

Clone slacks on that placement (placed, with the signal's copies merged into
one register on the same placed database):

.. list-table:: Broadcast registers, worst setup slack through each group (ps)
   :header-rows: 1

   * - group
     - copies
     - placed
     - merged
   * - reciprocal (``rdet`` and its lane copies)
     - 32 signals, 96 registers
     - +51.4
     - +8.7
   * - lane selects
     - 95 of 99 signals, 230 registers
     - +34.8
     - -166.9
   * - sequencer selects
     - 1 signal, 3 registers
     - +26.0
     - -7.3
   * - rdet_first, rdet_second, bc_position, bc_offset, bc_sx, bc_sy
     - none
     - +36.7 or better
     - +36.7 or better

Every group that has copies gains from them on this layout, and the groups
without copies have at least 36.7 ps when merged, so the RTL's copies are
kept as they are and no new copy is needed.

Not run: a floorplan with part of the input stage under the macros, the
specification's other example. The three trials place the west end on both
sides of release 2.0's width, and the band under the macros, not the west
end, holds the busiest cells in each.
