Hand-off reports of release 2.1
===============================

Short excerpts of the reports of the compact derivative's final layout
(run 19), built in build/compact from commit 60cbdc4 with ``make
VARIANT=compact final views fanout-merge`` (final DEF sha256 47df8ddd6a09).
Each excerpt names the script and make target that wrote it; each target
ran with ``VARIANT=compact``. Power and the drop map come from the sign-off
run of signoff/tsu_compact.toml on the same layout, with ``clk`` at 0.833 ns
and 5.66 mW for each SRAM. Release 2.0's reports are in "Hand-off reports of
release 2.0".

Layout picture
--------------

``make layout-picture`` (scripts/unit_picture.py): cells by top-level unit,
the seven macros outlined, the spare clusters in black, no wiring.

.. image:: run19_units.png

Timing by rank
--------------

``make layout-reports`` (scripts/stage_report.tcl), routed layout, SS with
5% derates, ``clk`` at 0.833 ns. The limit is 166.6 ps below the slowest
rank.

::

    rank              delay_ps  below_ps    ends  worst_endpoint
    acceptance           537.9     110.1     779  u_input_stage.u_attribute.d1z_d1q[0][30]$_DFF_P_/D
    recip_01             575.8      72.2      41  u_plane_path.u_recip.st01_fraction[28]$_DFF_P_/D
    recip_02             618.3      29.7      77  u_plane_path.u_recip.st02_remainder[24]$_DFF_P_/D
    recip_03             647.5       0.5      79  u_plane_path.u_recip.st03_remainder[18]$_DFF_P_/D
    recip_04             645.0       2.9      81  u_plane_path.u_recip.st04_remainder[18]$_DFF_P_/D
    recip_05             631.8      16.2      83  u_plane_path.u_recip.st05_remainder[23]$_DFF_P_/D
    recip_06             623.4      24.6      85  u_plane_path.u_recip.st06_remainder[31]$_DFF_P_/D
    recip_07             637.6      10.4      87  u_plane_path.u_recip.st07_remainder[27]$_DFF_P_/D
    recip_08             633.2      14.7      89  u_plane_path.u_recip.st08_remainder[12]$_DFF_P_/D
    recip_09             637.4      10.6      91  u_plane_path.u_recip.st09_remainder[22]$_DFF_P_/D
    recip_10             622.2      25.8      93  u_plane_path.u_recip.st10_remainder[15]$_DFF_P_/D
    recip_11             648.0       0.0      95  u_plane_path.u_recip.st11_remainder[30]$_DFF_P_/D
    recip_12             627.8      20.2      99  u_plane_path.u_recip.st12_remainder[20]$_DFF_P_/D
    sub_1                619.3      28.7     520  u_input_stage.u_attribute.g_subtractor[7].u_subtractor.st1_smaller[0]$_DFF_P_/D
    sub_2                619.3      28.7     456  u_input_stage.u_attribute.g_subtractor[5].u_subtractor.st2_byte_zeros[3][0]$_DFF_P_/D
    fma_1                510.9     137.1     934  u_plane_path.u_lane0.u_fma.st1_base_exponent[6]$_DFF_P_/D
    fma_2                642.5       5.5     348  u_plane_path.u_lane1.u_fma.st2_low_sum[15]$_DFF_P_/D
    fma_3                574.3      73.7     196  u_plane_path.u_lane1.u_fma.st3_leading_zeros[0]$_DFF_P_/D
    operands             546.7     101.3    3293  u_plane_path.u_recip.rdet[0]$_DFF_P_/D
    outputs              566.4      81.6    1951  u_input_stage.u_attribute.shared_d1[254]$_DFF_P_/D
    slowest rank 648.0 ps, limit 166.6 ps below it; 9477 plane-path registers in ranks
    STAGE BALANCE PASS

Timing by group
---------------

From the slack check of signoff/tsu_compact.toml (worst slack, ps): setup
func SS +15.3 (``st03_fraction[1]`` to ``st04_remainder[17]``, reciprocal),
setup shift SS +4,833, hold SS / TT / FF +26.5 / +15.9 / +9.1 (FF:
``attributes0[57]`` to ``shared_base[57]``, attribute unit); clock latency
at SS 304 ps, skew 44.9 ps, port skew 16.2 ps.

Fanout report
-------------

``make layout-reports`` (scripts/fanout_report.tcl): loads on each broadcast
register and the worst setup slack through it on this layout, on the placed
database, and with each signal's clones merged into one register there (the
slack before cloning):

::

    group              signals cloned  regs | loads behind layout_ps | placed_ps | loads behind merged_ps
    reciprocal              32     32    96 |     3      3    +152.4 |     +51.4 |     6      7      +8.7
    rdet_first              32      0    32 |     5      5    +152.6 |     +51.0 |     5      5     +50.8
    rdet_second             32      0    32 |     5      5    +154.5 |     +37.5 |     5      5     +37.5
    bc_position             64      0    64 |     3      3    +194.0 |     +50.6 |     3      3     +50.7
    bc_offset               64      0    64 |     3      3    +262.8 |     +42.9 |     3      3     +42.8
    bc_sx                   32      0    32 |     3      3    +156.9 |     +40.9 |     3      3     +40.9
    bc_sy                   32      0    32 |     3      3    +157.0 |     +36.7 |     3      3     +36.7
    lane_selects            99     95   230 |    17     18    +159.1 |     +34.8 |    36     53    -166.9
    sequencer_selects        1      1     3 |    18     25     +95.0 |     +26.0 |    35     57      -7.3
    FANOUT PASS (585 registers in 388 signals)

Cells and area by unit
----------------------

``make handoff-reports`` (scripts/unit_map.py):

::

    unit                 cells    registers  cell area (um2)  share  macros  macro area (um2)
    u_banks                7,572      1,163            981.9   6.3%       7          10,621.9
    u_input_stage         45,877      7,194          6,724.9  43.4%
    u_plane_path          35,578      7,046          5,624.9  36.3%
    u_apb_regs             4,923      2,105            991.5   6.4%
    u_region_sets          3,407      2,106            838.9   5.4%
    u_core_reset              47         22              9.4   0.1%
    u_core_reset_sync          7          2              1.2   0.0%
    u_apb_reset_sync           7          2              1.0   0.0%
    clock tree             1,284          0            222.4   1.4%
    spare cells              705         94             89.1   0.6%
    unassigned                 4          0              0.2   0.0%
    fill, tap and decap  107,789          0         10,962.0
    total                207,200     19,734         26,447.5              7          10,621.9

Workload power by cause
-----------------------

``make handoff-reports`` (scripts/power_budget.py) from the power check of
signoff/tsu_compact.toml: the bench workload with ``clk`` at 0.833 ns, TT
corner, extracted parasitics. The sign-off figure is 61.32 mW, of which
39.62 mW is its fixed estimate of the SRAM accesses, so the whole figure is
an estimate.

::

    cause                                         cells    internal  switching  leakage  total   share
    macros, clock pins                                  7     1.419      0.000    0.000   1.419    6.5%
    macros, other pins and leakage                      7     0.019      0.113    0.902   1.034    4.8%
    clock tree, ungated                               372     1.324      2.144    0.001   3.469   16.0%
    clock gates and the tree below them             1,089     0.232      0.299    0.005   0.536    2.5%
    registers, free-running                         3,491     5.545      0.397    0.005   5.947   27.4%
    registers, gated                               16,243     1.659      0.206    0.008   1.872    8.6%
    logic                                          65,614     2.110      2.760    0.125   4.995   23.0%
    hold buffers                                    2,849     0.055      0.027    0.000   0.083    0.4%
    repair buffers                                  7,749     0.493      1.654    0.048   2.195   10.1%
    port buffers                                    1,115     0.038      0.108    0.001   0.147    0.7%
    scan-in buffers                                     6     0.000      0.000    0.000   0.000    0.0%
    tie cells                                         883     0.000      0.000    0.000   0.000    0.0%
    fill, tap and decap                           107,789     0.000      0.000    0.000   0.000    0.0%
    computed total                                207,207    12.894      7.709    1.095  21.698  100.0%
    SRAM access estimate of the sign-off command        7                                39.620
    sign-off power                                                                       61.318
    clock_power_mw             4.005        4.005       0.000
    hold buffers     2,849     0.055      0.027    0.000  0.083   0.4%         0.026
    repair buffers   7,749     0.493      1.654    0.048  2.195  10.1%         0.070
    port buffers     1,115     0.038      0.108    0.001  0.147   0.7%         0.051
    scan-in buffers      6     0.000      0.000    0.000  0.000   0.0%         0.000
    tie cells          883     0.000      0.000    0.000  0.000   0.0%
    macros        7    0.902       82.4%

By unit, the plane path draws 9.66 mW, the banks 4.03, the input stage 3.86
and the clock tree 3.90 mW of the computed 21.70 mW.

Static drop
-----------

``make handoff-reports`` (scripts/ir_picture.py and scripts/ir_regions.py)
from the ir check of signoff/tsu_compact.toml: 12.6 mV on VDD (1.80% of the
0.70 V that the sign-off command takes as the supply, 2.00% of 0.63 V) and
10.9 mV on VSS, worst in the band under banks 5 and 6 (eye 1), where the
plane path's lanes sit. It is an estimate with 5.66 mW for each SRAM.

.. image:: run19_ir_drop.png

::

    Static drop by region (worst pin of each region; build/signoff/tsu_compact/ir)
    net   region                      pins   drop mV   % check % of 0.63 V
    VDD   west end                   67837      4.37      0.62      0.69
    VDD   band under the macros     111891     12.58      1.80      2.00
    VDD   macro row                  27479     10.92      1.56      1.73
    VSS   west end                   67837      4.04      0.58      0.64
    VSS   band under the macros     111636     10.92      1.56      1.73
    VSS   macro row                  27734      9.46      1.35      1.50
    check supply 0.70 V (the sign-off command's ir check); SS supply 0.63 V

Clock tree
----------

``make handoff-reports`` (scripts/clock_tree_report.tcl), with the SPEF of
each corner's view. Arrivals in ps:

::

    corner  clock  sinks      count  mean    min     max     spread  skew
    SS      clk    registers  17625   323.5   306.8   353.7    46.8   244.5
    SS      clk    macros         7   254.1   249.1   258.8     9.7
    SS      pclk   registers   2109   272.2   260.9   280.0    19.1   293.9
    FF      clk    registers  17625   183.8   172.1   205.7    33.6   146.7
    FF      clk    macros         7   146.9   142.5   150.5     8.1
    FF      pclk   registers   2109   155.5   150.3   160.8    10.6   236.1

SLVT share
----------

``make slvt-final`` (scripts/slvt_share.py):

::

    RVT 65087  LVT 20046  SLVT 14278  SLVT share 14.4% (limit 25%)

Spares
------

``make spare-report`` (scripts/spare_report.tcl): every type placed as
planned, none used, and every point of the standard-cell area within 24.4 um
of a free spare of each type.

::

    type   cell                   planned placed   free   reach um  farthest point
    inv    INVx2_ASAP7_75t_R          94     94     94       23.2  (44.0, 87.9)
    buf    BUFx4_ASAP7_75t_R          94     94     94       23.2  (22.0, 87.9)
    nand2  NAND2x1_ASAP7_75t_R        94     94     94       22.7  (72.0, 87.9)
    nor2   NOR2x1_ASAP7_75t_R         94     94     94       23.0  (0.0, 87.9)
    aoi21  AOI21x1_ASAP7_75t_R        47     47     47       23.3  (72.0, 87.9)
    oai21  OAI21x1_ASAP7_75t_R        47     47     47       24.3  (0.0, 49.0)
    xnor2  XNOR2x1_ASAP7_75t_R        47     47     47       24.4  (0.0, 87.9)
    flop   SDFHx1_ASAP7_75t_R         94     94     94       22.3  (0.0, 87.9)
    tielo  TIELOx1_ASAP7_75t_R        47     47     47       23.8  (438.7, 0.1)
    tiehi  TIEHIx1_ASAP7_75t_R        47     47     47       23.5  (438.7, 0.1)
    47 clusters, 0 spares used: 
    spare report: PASS

Timing models
-------------

``make view-check`` (scripts/view_check.tcl), every port bit at SS and FF
against 2 ps, each corner's view written in a session of its own.

::

    SS: stream +0.59, descriptor +0.99, read0 +0.81, read1 +0.81, apb +0.81, scan +0.79 (worst difference, ps)
    FF: stream +0.55, descriptor +0.69, read0 +0.31, read1 +0.30, apb +0.62, scan +0.61
    0 of 2,304 figures outside 2 ps at either corner
