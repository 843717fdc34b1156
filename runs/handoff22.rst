Hand-off reports of release 2.2
===============================

Short excerpts of the reports of release 2.2's two final layouts (run 21),
built in build/ and build/compact from commit be76cd5 with ``make signoff``
(final DEF sha256 3991d1f08ea7 in release 2.0's outline, 0b329b9156a6
compact). Each excerpt names the script and make target that wrote it.
Power and the drop map of release 2.0's outline come from the sign-off run
of signoff/tsu_1200.toml (``make handoff-reports
SIGNOFF_RUN=build/signoff/tsu_1200 MACRO_ACCESS_MW=5.66``), and the compact
layout's from signoff/tsu_compact.toml (``make VARIANT=compact
handoff-reports``), both with ``clk`` at 0.833 ns and 5.66 mW for each SRAM.
The layout pictures are runs/run21_units.png and
runs/run21_compact_units.png.

Timing by rank
--------------

``make layout-reports`` (scripts/stage_report.tcl), release 2.0's outline,
routed, SS with 5% derates, ``clk`` at 0.833 ns; the limit is 166.6 ps below
the slowest rank. The compact layout's slowest rank is 655.2 ps with the
widest gap 125.6 ps (fma_1).

::

    rank              delay_ps  below_ps    ends  worst_endpoint
    acceptance           549.5     109.6     780  u_input_stage.u_attribute.d1z_d1q[0][30]$_DFF_P_/D
    recip_01             558.0     101.1      41  u_plane_path.u_recip.st01_fraction[26]$_DFF_P_/D
    recip_02             608.9      50.2      77  u_plane_path.u_recip.st02_remainder[25]$_DFF_P_/D
    recip_03             617.9      41.1      79  u_plane_path.u_recip.st03_remainder[18]$_DFF_P_/D
    recip_04             597.2      61.8      81  u_plane_path.u_recip.st04_remainder[32]$_DFF_P_/D
    recip_05             626.7      32.4      83  u_plane_path.u_recip.st05_remainder[32]$_DFF_P_/D
    recip_06             659.1       0.0      85  u_plane_path.u_recip.st06_remainder[28]$_DFF_P_/D
    recip_07             641.2      17.9      87  u_plane_path.u_recip.st07_remainder[23]$_DFF_P_/D
    recip_08             635.5      23.6      89  u_plane_path.u_recip.st08_remainder[21]$_DFF_P_/D
    recip_09             617.0      42.1      91  u_plane_path.u_recip.st09_remainder[21]$_DFF_P_/D
    recip_10             633.7      25.4      93  u_plane_path.u_recip.st10_remainder[28]$_DFF_P_/D
    recip_11             629.9      29.2      95  u_plane_path.u_recip.st11_remainder[22]$_DFF_P_/D
    recip_12             628.4      30.7      99  u_plane_path.u_recip.st12_remainder[29]$_DFF_P_/D
    sub_1                594.0      65.0     520  u_input_stage.u_attribute.g_subtractor[7].u_subtractor.st1_smaller[0]$_DFF_P_/D
    sub_2                618.0      41.1     456  u_input_stage.u_attribute.g_subtractor[1].u_subtractor.st2_byte_zeros[3][1]$_DFF_P_/D
    fma_1                509.0     150.1     934  u_plane_path.u_lane0.u_fma.st1_carry_in$_DFF_P_/D
    fma_2                612.5      46.6     348  u_plane_path.u_lane0.u_fma.st2_low_sum[15]$_DFF_P_/D
    fma_3                574.5      84.6     196  u_plane_path.u_lane0.u_fma.st3_leading_zeros[0]$_DFF_P_/D
    operands             619.7      39.4    3293  u_plane_path.u_plane_context.ctx_constants_first[86]$_DFF_P_/D
    outputs              596.0      63.0    1951  u_input_stage.u_attribute.shared_d2[30]$_DFF_P_/D
    slowest rank 659.1 ps, limit 166.6 ps below it; 9478 plane-path registers in ranks
    STAGE BALANCE PASS

Fanout report
-------------

``make layout-reports`` (scripts/fanout_report.tcl): loads on each broadcast
register's net and behind its buffers and inverters (limit 24 on each), the
worst setup slack through it on this layout and on the placed database, and
with each signal's clones merged into one register there. Release 2.0's
outline:

::

    group              signals cloned  regs | loads behind layout_ps | placed_ps | loads behind merged_ps
    reciprocal              32     32    96 |     2      3    +143.8 |     +41.3 |     4      7    -249.3
    rdet_first              32      0    32 |     5      5    +126.5 |     +35.2 |     5      5     +34.8
    rdet_second             32      0    32 |     4      4    +133.0 |     +51.3 |     4      4     +50.2
    bc_position             64      0    64 |     3      3    +151.3 |     +40.5 |     3      3     +40.5
    bc_offset               64      0    64 |     3      3    +200.0 |     +34.3 |     3      3     +32.3
    bc_sx                   32      0    32 |     3      3    +150.5 |     +70.0 |     3      3     +70.0
    bc_sy                   32      0    32 |     3      3    +179.5 |     +70.7 |     3      3     +70.5
    lane_selects            99     95   230 |    17     18    +142.2 |     +35.3 |    35     55    -149.9
    sequencer_selects        1      1     4 |     4      4    +113.8 |     +51.5 |     8      8     +18.6
    FANOUT PASS (586 registers in 388 signals)

Compact layout (``make VARIANT=compact layout-reports``):

::

    group              signals cloned  regs | loads behind layout_ps | placed_ps | loads behind merged_ps
    reciprocal              32     32    96 |     3      3    +151.3 |     +55.1 |     5      7     -12.9
    rdet_first              32      0    32 |     5      5    +142.6 |     +49.7 |     5      5     +49.6
    rdet_second             32      0    32 |     4      4    +139.4 |     +53.8 |     4      4     +53.7
    bc_position             64      0    64 |     3      3    +177.7 |     +58.9 |     3      3     +58.9
    bc_offset               64      0    64 |     2      3    +224.0 |     +44.1 |     3      3     +39.6
    bc_sx                   32      0    32 |     3      3    +183.8 |     +45.1 |     3      3     +45.1
    bc_sy                   32      0    32 |     3      3    +180.3 |     +44.6 |     3      3     +44.5
    lane_selects            99     95   230 |    17     18    +140.4 |     +46.0 |    41     55    -151.2
    sequencer_selects        1      1     4 |     4      4    +107.7 |     +66.6 |     8      8     +42.2
    FANOUT PASS (586 registers in 388 signals)

Cells and area by unit
----------------------

``make handoff-reports`` (scripts/unit_map.py), release 2.0's outline:

::

    ===================  =======  =========  ===============  =====  ======  ================
    unit                 cells    registers  cell area (um2)  share  macros  macro area (um2)
    ===================  =======  =========  ===============  =====  ======  ================
    u_banks                7,986      1,163          1,017.6   6.5%       7          10,621.9
    u_input_stage         46,257      7,194          6,757.7  43.4%
    u_plane_path          35,501      7,047          5,610.9  36.0%
    u_apb_regs             4,878      2,105            992.0   6.4%
    u_region_sets          3,381      2,106            837.3   5.4%
    u_core_reset              46         22              9.2   0.1%
    u_core_reset_sync         12          2              1.5   0.0%
    u_apb_reset_sync           6          2              0.9   0.0%
    clock tree             1,476          0            249.9   1.6%
    spare cells              780        104             98.6   0.6%
    unassigned                 3          0              0.2   0.0%
    fill, tap and decap  158,629          0         17,579.8
    total                258,955     19,745         33,155.6              7          10,621.9
    ===================  =======  =========  ===============  =====  ======  ================

Workload power by unit
----------------------

``make handoff-reports`` (scripts/unit_map.py) from the power check of
signoff/tsu_1200.toml, release 2.0's outline (the sign-off figure is
61.21 mW, of which 39.62 mW is the SRAM estimate). The compact layout's
computed part is 21.54 mW of its 61.16 mW.

::

    ===================  ========  =========  =======  =====  =====
    unit                 internal  switching  leakage  total  share
    ===================  ========  =========  =======  =====  =====
    u_plane_path             6.01       3.27    0.120   9.40  43.6%
    u_banks                  2.61       0.57    0.907   4.08  18.9%
    u_input_stage            2.48       1.41    0.056   3.95  18.3%
    u_region_sets            0.06       0.00    0.001   0.06   0.3%
    u_core_reset             0.03       0.00    0.000   0.03   0.1%
    u_apb_regs               0.02       0.00    0.001   0.02   0.1%
    u_core_reset_sync        0.00       0.00    0.000   0.00   0.0%
    u_apb_reset_sync         0.00       0.00    0.000   0.00   0.0%
    clock tree               1.38       2.50    0.006   3.89  18.0%
    spare cells              0.15       0.00    0.000   0.15   0.7%
    unassigned               0.00       0.00    0.000   0.00   0.0%
    fill, tap and decap      0.00       0.00    0.000   0.00   0.0%
    total                   12.74       7.76    1.092  21.59
    ===================  ========  =========  =======  =====  =====

Static drop
-----------

``make handoff-reports`` (scripts/ir_regions.py), release 2.0's outline:

::

    Static drop by region (worst pin of each region; build/signoff/tsu_1200/ir)
    net   region                      pins   drop mV   % check % of 0.63 V
    VDD   west end                   72627      3.53      0.50      0.56
    VDD   band under the macros     148878     10.06      1.44      1.60
    VDD   macro row                  37457     12.49      1.78      1.98
    VSS   west end                   72627      4.11      0.59      0.65
    VSS   band under the macros     148600      9.54      1.36      1.51
    VSS   macro row                  37735     10.64      1.52      1.69
    check supply 0.70 V (the sign-off command's ir check); SS supply 0.63 V

.. image:: run21_ir_drop.png

Compact layout:

::

    Static drop by region (worst pin of each region; build/signoff/tsu_compact/ir)
    net   region                      pins   drop mV   % check % of 0.63 V
    VDD   west end                   68319      3.65      0.52      0.58
    VDD   band under the macros     111808     12.00      1.71      1.90
    VDD   macro row                  27442     10.92      1.56      1.73
    VSS   west end                   68319      3.44      0.49      0.55
    VSS   band under the macros     111549     11.08      1.58      1.76
    VSS   macro row                  27701      9.46      1.35      1.50
    check supply 0.70 V (the sign-off command's ir check); SS supply 0.63 V

.. image:: run21_compact_ir_drop.png
