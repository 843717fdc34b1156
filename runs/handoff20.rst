Hand-off reports of release 2.0
===============================

Short excerpts of the reports of the final layout of release 2.0 (run 17),
built in build/ from commit 768ef69 with ``make final views fanout-merge``
(final DEF sha256 06106e41e62b). Each excerpt names the script and make
target that wrote it. Power and the drop map come from the sign-off run of
signoff/tsu_1200.toml on the same layout, so they are taken with ``clk`` at
0.833 ns and 5.66 mW for each SRAM. The reports of release 1.1 are in
"Hand-off reports of release 1.1".

Layout picture
--------------

``make layout-picture`` (scripts/unit_picture.py): cells by top-level unit,
the seven macros outlined, the spare clusters in black, no wiring.

.. image:: run17_units.png

Timing by rank
--------------

``make layout-reports`` (scripts/stage_report.tcl), routed layout, SS with
5% derates, ``clk`` at 0.833 ns. The limit is 20% of the period (166.6 ps)
below the slowest rank, and 188.6 ps at 0.943 ns on the same delays.

::

    rank              delay_ps  below_ps    ends  worst_endpoint
    acceptance           537.8      96.2     779  u_input_stage.u_attribute.d2z_d2q[0][30]$_DFF_P_/D
    recip_01             573.6      60.4      41  u_plane_path.u_recip.st01_fraction[32]$_DFF_P_/D
    recip_07             621.3      12.8      87  u_plane_path.u_recip.st07_remainder[29]$_DFF_P_/D
    recip_11             634.0       0.0      95  u_plane_path.u_recip.st11_remainder[33]$_DFF_P_/D
    sub_1                615.6      18.4     520  u_input_stage.u_attribute.g_subtractor[7].u_subtractor.st1_smaller[0]$_DFF_P_/D
    sub_2                576.3      57.8     456  u_input_stage.u_attribute.g_subtractor[5].u_subtractor.st2_byte_zeros[3][0]$_DFF_P_/D
    fma_1                515.7     118.3     934  u_plane_path.u_lane0.u_fma.st1_carry_in$_DFF_P_/D
    fma_2                613.1      20.9     348  u_plane_path.u_lane1.u_fma.st2_high_sum_plus_one[13]$_DFF_P_/D
    fma_3                563.2      70.9     196  u_plane_path.u_lane1.u_fma.st3_leading_zeros[1]$_DFF_P_/D
    operands             555.7      78.3    3293  u_plane_path.u_plane_context.ctx_constants_first[80]$_DFF_P_/D
    outputs              563.4      70.6    1951  u_input_stage.u_attribute.shared_d2[30]$_DFF_P_/D
    slowest rank 634.0 ps, limit 166.6 ps below it; 9477 plane-path registers in ranks
    STAGE BALANCE PASS

The reciprocal's twelve division ranks lie between 592.7 and 634.0 ps.

Timing by group
---------------

From the slack check of both sign-off runs on this layout (worst slack of
each check, ps):

.. list-table::
   :header-rows: 1

   * - check
     - tsu_1200 (0.833 ns)
     - tsu (0.943 ns)
   * - setup, func, SS
     - +31.6 (``st08_fraction[1]`` to ``st09_remainder[21]``, reciprocal)
     - +141.6
   * - output setup, func, SS
     - +129.5 (scan output)
     - see run 17
   * - hold, func, SS / TT / FF
     - +25.8 / +14.6 / +9.1 (a scan input in the reciprocal)
     - the same paths
   * - output hold, func, FF
     - +50.3
     - the same
   * - setup, shift, SS
     - +4,771 (APB read data)
     - the same
   * - hold, shift, FF
     - +9.1
     - the same
   * - port skew of ``clk``, SS
     - 14.1 of 41.7 allowed, 0 of 1,138 port registers over
     - 0 over

Fanout report
-------------

``make layout-reports`` (scripts/fanout_report.tcl): loads on each broadcast
register and the worst setup slack through it on this layout, on the placed
database, and with each signal's clones merged into one register there (the
slack before cloning):

::

    group              signals cloned  regs | loads behind layout_ps | placed_ps | loads behind merged_ps
    reciprocal              32     32    96 |     3      3    +189.6 |     +43.7 |     6      7    -100.2
    rdet_first              32      0    32 |     5      5    +151.8 |     +40.8 |     5      5     +40.3
    rdet_second             32      0    32 |     5      5    +143.0 |     +41.7 |     5      5     +39.9
    bc_position             64      0    64 |     3      3    +168.9 |     +77.0 |     3      3     +76.9
    bc_offset               64      0    64 |     3      3    +216.8 |     +44.4 |     3      3     +41.9
    bc_sx                   32      0    32 |     3      3    +176.4 |     +61.6 |     3      3     +60.8
    bc_sy                   32      0    32 |     3      3    +185.1 |     +63.7 |     3      3     +62.1
    lane_selects            99     95   230 |    17     18    +143.0 |     +33.4 |    49     53    -181.9
    sequencer_selects        1      1     3 |    18     25     +97.2 |     +22.4 |    33     57      -8.3
    FANOUT PASS (585 registers in 388 signals)

No register drives more than 18 loads. The region scale and offset
registers (``bc_*``) have their row copies from release 1.2 and no further
clone, since merged they still have +41.9 ps or more on the placed database.

Cells and area by unit
----------------------

``make handoff-reports`` (scripts/unit_map.py):

::

    unit                 cells    registers  cell area (um2)  share  macros  macro area (um2)
    u_banks                7,435      1,163            973.2   6.3%       7          10,621.9
    u_input_stage         46,320      7,194          6,752.5  43.5%
    u_plane_path          35,215      7,046          5,590.1  36.0%
    u_apb_regs             5,260      2,105          1,021.6   6.6%
    u_region_sets          3,408      2,106            838.7   5.4%
    clock tree             1,225          0            236.5   1.5%
    spare cells              780        104             98.6   0.6%
    fill, tap and decap  158,774          0         17,633.4
    total                258,475     19,744         33,155.6              7          10,621.9

Workload power by cause
-----------------------

``make handoff-reports`` (scripts/power_budget.py) from the power check of
signoff/tsu_1200.toml: the bench workload with ``clk`` at 0.833 ns, TT
corner, extracted parasitics. The sign-off figure is 61.45 mW, of which
39.62 mW is its fixed estimate of the SRAM accesses (5.66 mW for each
macro), so the whole figure is an estimate.

::

    cause                                         cells    internal  switching  leakage  total   share
    macros, clock pins                                  7     1.419      0.000    0.000   1.419    6.5%
    macros, other pins and leakage                      7     0.019      0.115    0.902   1.036    4.7%
    clock tree, ungated                               290     1.355      2.252    0.001   3.607   16.5%
    clock gates and the tree below them             1,112     0.240      0.310    0.005   0.556    2.5%
    registers, free-running                         3,501     5.567      0.404    0.005   5.975   27.4%
    registers, gated                               16,243     1.659      0.202    0.008   1.868    8.6%
    logic                                          65,509     2.098      2.681    0.128   4.907   22.5%
    hold buffers                                    2,588     0.037      0.011    0.000   0.048    0.2%
    repair buffers                                  8,428     0.492      1.706    0.050   2.247   10.3%
    port buffers                                    1,131     0.040      0.124    0.001   0.165    0.8%
    computed total                                258,482    12.924      7.804    1.100  21.829  100.0%
    SRAM access estimate of the sign-off command        7                                39.620
    sign-off power                                                                       61.449

By unit, the plane path draws 9.54 mW, the banks 4.04, the input stage 3.92
and the clock tree 4.06 mW of the computed 21.83 mW.

Static drop
-----------

``make handoff-reports`` (scripts/ir_picture.py) from the ir check of
signoff/tsu_1200.toml: 12.5 mV on VDD (1.79% of the 0.70 V that the sign-off
command takes as the supply, 1.98% of 0.63 V) and 10.6 mV on VSS, worst at
bank 6 in the east end. It is an estimate with 5.66 mW for each SRAM.

.. image:: run17_ir_drop.png

Clock tree
----------

``make handoff-reports`` (scripts/clock_tree_report.tcl), with the SPEF of
each corner's view. Arrivals in ps:

::

    corner  clock  sinks      count  mean    min     max     spread
    SS      clk    registers  17635   330.4   312.1   361.4    49.3
    SS      clk    macros         7   260.3   247.2   268.7    21.5
    SS      pclk   registers   2109   303.8   293.0   311.6    18.6
    FF      clk    registers  17635   186.9   176.0   201.8    25.7
    FF      clk    macros         7   149.7   147.9   152.6     4.8
    FF      pclk   registers   2109   177.1   169.1   184.5    15.4

SLVT share
----------

``make slvt-final`` (scripts/slvt_share.py):

::

    RVT 64870  LVT 19906  SLVT 14925  SLVT share 15.0% (limit 25%)

Spares
------

``make spare-report`` (scripts/spare_report.tcl): every type placed as
planned, none used, and every point of the standard-cell area within 25.2 um
of a free spare of each type.

::

    type   cell                   planned placed   free   reach um  farthest point
    inv    INVx2_ASAP7_75t_R         104    104    104       24.5  (337.1, 94.4)
    nand2  NAND2x1_ASAP7_75t_R       104    104    104       23.7  (336.9, 55.2)
    aoi21  AOI21x1_ASAP7_75t_R        52     52     52       23.9  (0.0, 53.9)
    flop   SDFHx1_ASAP7_75t_R        104    104    104       25.0  (0.0, 54.7)
    tielo  TIELOx1_ASAP7_75t_R        52     52     52       25.2  (337.1, 94.4)
    52 clusters, 0 spares used:
    spare report: PASS

Timing models
-------------

``make view-check`` (scripts/view_check.tcl), every port bit at SS and FF
against 2 ps. Each corner's Liberty view is written in a session with that
corner alone loaded.

::

    SS: stream +0.65, descriptor +0.77, read0 +0.71, read1 +0.77, apb +1.79, scan +0.72 (worst difference, ps)
    FF: stream +0.53, descriptor +0.55, read0 +0.36, read1 +0.36, apb +0.64, scan +0.52
    0 of 2,304 figures outside 2 ps at either corner
