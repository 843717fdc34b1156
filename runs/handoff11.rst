Hand-off reports of release 1.1
===============================

Short excerpts of the reports of the final layout of release 1.1 (run 09).
A clean checkout of commit 923523c built it with ``make signoff``, and the
hand-off reports ran in the same checkout after it moved to commit 7248779,
which changed only run records and documents. Each excerpt names the script
and make target that wrote it. Power and the drop map come from the
sign-off run of ``make signoff`` on the same layout. The reports of release
1.0 are in "Hand-off reports of release 1.0".

Layout picture
--------------

``make layout-picture`` (scripts/unit_picture.py): cells by top-level unit,
the seven macros outlined, no wiring.

.. image:: run09_units.png

Stage report
------------

``make layout-reports`` (scripts/stage_report.tcl), routed layout, SS with
5% derates, ranks as the specification's stage balance section defines
them:

::

    rank              delay_ps  below_ps    ends  worst_endpoint
    acceptance           597.6     146.4     779  u_input_stage.u_attribute.d1z_d1q[0][9]$_DFF_P_/D
      eye_deltas         597.6               256  u_input_stage.u_attribute.d1z_d1q[0][9]$_DFF_P_/D
      held_beats         115.7               512  u_input_stage.u_attribute.attributes0[153]$_DFF_P_/D
      selects            204.3                11  u_input_stage.u_attribute.position_pick[3]$_SDFF_PP0_/D
    recip_01             688.7      55.3      41  u_plane_path.u_recip.st01_fraction[2]$_DFF_P_/D
    recip_02             737.3       6.8      77  u_plane_path.u_recip.st02_remainder[16]$_DFF_P_/D
    recip_03             693.6      50.4      79  u_plane_path.u_recip.st03_remainder[19]$_DFF_P_/D
    recip_04             714.3      29.7      82  u_plane_path.u_recip.st04_remainder[15]$_DFF_P_/D
    recip_05             744.1       0.0      84  u_plane_path.u_recip.st05_remainder[27]$_DFF_P_/D
    recip_06             711.6      32.4      86  u_plane_path.u_recip.st06_remainder[13]$_DFF_P_/D
    recip_07             735.7       8.3      88  u_plane_path.u_recip.st07_remainder[32]$_DFF_P_/D
    recip_08             736.6       7.5      91  u_plane_path.u_recip.st08_remainder[27]$_DFF_P_/D
    recip_09             726.3      17.8      93  u_plane_path.u_recip.st09_remainder[33]$_DFF_P_/D
    recip_10             706.5      37.5      95  u_plane_path.u_recip.st10_remainder[20]$_DFF_P_/D
    recip_11             742.5       1.5      99  u_plane_path.u_recip.st11_remainder[32]$_DFF_P_/D
    sub_1                699.3      44.8     520  u_input_stage.u_attribute.g_subtractor[0].u_subtractor.st1_smaller[4]$_DFF_P_/D
    sub_2                718.9      25.1     456  u_input_stage.u_attribute.g_subtractor[6].u_subtractor.st2_byte_zeros[3][0]$_DFF_P_/D
    fma_1                596.4     147.7     934  u_plane_path.u_lane0.u_fma.st1_row[2][22]$_DFF_P_/D
    fma_2                715.3      28.8     340  u_plane_path.u_lane1.u_fma.st2_low_sum[25]$_DFF_P_/D
    fma_3                582.1     162.0     196  u_plane_path.u_lane0.u_fma.st3_leading_zeros[0]$_DFF_P_/D
    operands             691.0      53.0    3228  u_plane_path.u_recip.rdet[12]$_DFF_P_/D
      lane_results       589.6                64  u_plane_path.u_lane0.st4_result[19]$_DFF_P_/D
      slots              101.6               160  u_plane_path.u_eye_context.g_slot[1].slot_value[20]$_DFF_P_/D
      eye_context        145.1               512  u_plane_path.u_eye_context.g_eye[1].ctx_aq[27]$_DFF_P_/D
      reciprocal         691.0                96  u_plane_path.u_recip.rdet[12]$_DFF_P_/D
      context            637.8              1974  u_plane_path.u_plane_context.ctx_base_first1[54]$_DFF_P_/D
      broadcast          521.3               192  u_plane_path.u_plane_context.bc_offset[17]$_DFF_P_/D
      operand_selects     386.0               230  u_plane_path.u_lane0.sel_b_low[1]$_DFF_P_/D
    outputs              660.5      83.5    1951  u_input_stage.u_attribute.shared_d2[22]$_DFF_P_/D
      gather             591.0               918  u_plane_path.u_write_stage.g_eye[1].gather_first0[22]$_DFF_P_/D
      descriptor         336.9               259  u_plane_path.u_write_stage.desc_data[4]$_DFF_P_/D
      shared_write       660.5               774  u_input_stage.u_attribute.shared_d2[22]$_DFF_P_/D
    slowest rank 744.1 ps, limit 188.6 ps below it; 9319 plane-path registers in ranks
    STAGE BALANCE PASS

Fanout report
-------------

``make layout-reports`` (scripts/fanout_report.tcl). The merged columns come
from the placed database with each signal's clones merged into one register
(scripts/fanout_merge.tcl); the full per-register list is
build/reports/fanout_registers.txt.

::

    Broadcast fanout (scripts/fanout_report.tcl): loads on each register's output net (limit 24),
    loads behind buffers and inverters, and the worst setup slack (ps, SS) through each register on this
    layout, on the placed database, and through each signal's first clone with its clones merged into it there.

    group              signals cloned  regs | loads behind layout_ps | placed_ps | loads behind merged_ps
    reciprocal              32      0    32 |     2      7    +171.6 |     -48.3 |     2      7     -48.3
    rdet_first              32      0    32 |     5      5    +171.5 |     +45.4 |     5      5     +45.0
    rdet_second             32      0    32 |     5      5    +172.2 |     +38.9 |     5      5     +38.5
    bc_position             64      0    64 |     3      3    +212.5 |     -65.3 |     3      3     -65.3
    bc_offset               64      0    64 |     3      3    +290.0 |     +20.1 |     3      3     +17.5
    bc_sx                   32      0    32 |     3      3    +174.4 |      +2.2 |     3      3      +2.2
    bc_sy                   32      0    32 |     3      3    +180.8 |      -0.7 |     3      3      -0.8
    lane_selects            99     95   230 |    17     19    +153.3 |     +20.0 |    43     55    -195.9
    sequencer_selects        1      1     3 |    15     26    +104.7 |     +21.5 |    40     61     -56.8

    Signals with clones: 96; the 12 with least slack when merged
    signal                                           clones | loads behind layout_ps | placed_ps | loads behind merged_ps
    u_plane_path.u_lane0.sel_c[5]                         4 |    17     17    +257.6 |     +60.4 |    40     51    -195.9
    u_plane_path.u_lane0.sel_c[7]                         4 |    17     17    +245.5 |     +49.6 |    42     48    -182.0
    u_plane_path.u_lane0.sel_c[8]                         4 |    16     16    +249.7 |     +40.3 |    41     41    -179.9
    u_plane_path.u_lane0.sel_c[1]                         4 |    16     16    +243.7 |     +41.0 |    39     47    -169.9
    u_plane_path.u_lane0.sel_c[4]                         4 |    17     17    +203.3 |     +38.3 |    43     55    -168.9
    u_plane_path.u_lane0.sel_c[3]                         4 |    17     17    +224.5 |     +36.6 |    35     41    -160.2
    u_plane_path.u_lane0.sel_c[6]                         4 |    16     16    +236.0 |     +53.3 |    41     53    -152.9
    u_plane_path.u_lane0.sel_c[11]                        4 |    17     17    +244.6 |     +87.5 |    36     53    -151.7
    u_plane_path.u_lane0.sel_c[12]                        4 |    17     17    +195.5 |     +86.5 |    30     48    -143.2
    u_plane_path.u_lane0.sel_c[10]                        4 |    17     17    +240.0 |     +81.7 |    36     53    -140.3
    u_plane_path.u_lane0.sel_c[9]                         4 |    10     10    +251.2 |     +25.8 |    29     35    -135.4
    u_plane_path.u_lane1.sel_c[1]                         4 |     9      9    +252.4 |     +70.4 |    32     33    -101.8

    FANOUT PASS (521 registers in 388 signals)
    ...
    FANOUT PASS (521 registers in 388 signals)

Cells and area by unit
----------------------

``make handoff-reports`` (scripts/unit_map.py) on the final netlist:

::

    Cells and area by unit of build/final/tsu.v (sha256 6aad43bb1781).
    Cells without a unit in their name are given the unit of the nearest cells that they feed;
    0 cells were left unassigned. Shares are of the cell area without fill, tap and decap.

    ===================  =======  =========  ===============  =====  ======  ================
    unit                 cells    registers  cell area (um2)  share  macros  macro area (um2)
    ===================  =======  =========  ===============  =====  ======  ================
    u_banks                8,394      1,163          1,024.2   7.0%       7          10,621.9
    u_input_stage         41,250      7,190          6,316.6  43.0%
    u_plane_path          33,917      6,875          5,338.7  36.3%
    u_apb_regs             4,576      2,105            968.9   6.6%
    u_region_sets          3,392      2,103            837.1   5.7%
    u_core_reset              47         22              9.2   0.1%
    u_core_reset_sync          7          2              1.2   0.0%
    u_apb_reset_sync           6          2              0.9   0.0%
    clock tree             1,150          0            205.2   1.4%
    fill, tap and decap  164,825          0         18,453.5
    total                257,564     19,462         33,155.6              7          10,621.9
    ===================  =======  =========  ===============  =====  ======  ================

Workload power by unit
----------------------

``make handoff-reports`` (scripts/unit_map.py) from the sign-off power
check's instance powers:

::

    Workload power by unit, in mW, from the power check of the sign-off run in build/signoff/tsu
    (layout sha256 4ba1514dba47, corner TT, the bench workload of 10906 ns on the final netlist, extracted parasitics).
    The sign-off figure of 77.1 mW adds 35.0 mW to the macros' own Liberty power, its estimate of the SRAM accesses, which is not in this table.

    ===================  ========  =========  =======  =====  =====
    unit                 internal  switching  leakage  total  share
    ===================  ========  =========  =======  =====  =====
    u_banks                 21.00       0.49    0.904  22.39  53.2%
    u_plane_path             6.24       2.77    0.076   9.08  21.6%
    u_input_stage            4.60       1.36    0.045   6.00  14.3%
    u_region_sets            0.05       0.00    0.001   0.05   0.1%
    u_core_reset             0.03       0.00    0.000   0.03   0.1%
    u_apb_regs               0.02       0.00    0.001   0.02   0.0%
    u_core_reset_sync        0.00       0.00    0.000   0.00   0.0%
    u_apb_reset_sync         0.00       0.00    0.000   0.00   0.0%
    clock tree               1.45       3.07    0.005   4.53  10.7%
    fill, tap and decap      0.00       0.00    0.000   0.00   0.0%
    total                   33.39       7.69    1.031  42.11
    ===================  ========  =========  =======  =====  =====

Clock tree
----------

``make handoff-reports`` (scripts/clock_tree_report.tcl) at SS and FF, with
the views' parasitics:

::

    Clock tree at SS, build/final/tsu.def, sha256 4ba1514dba47
    Latest rising arrival at each sink in ps; spread is the latest less the earliest register.
    Skew is that of report_clock_skew for setup: the worst related pair, clock gate enables
    included, with the clock uncertainty added and reconvergence credit taken off.

    =====  =========  =====  ======  ======  ======  ======  ======
    clock  sinks      count  mean    min     max     spread  skew
    =====  =========  =====  ======  ======  ======  ======  ======
    clk    registers  17355   322.3   307.9   342.3    34.4   274.4
    clk    macros         7   202.9   186.9   223.5    36.6
    pclk   registers   2107   277.6   271.2   288.2    17.0   299.4
    =====  =========  =====  ======  ======  ======  ======  ======

::

    Clock tree at FF, build/final/tsu.def, sha256 4ba1514dba47
    Latest rising arrival at each sink in ps; spread is the latest less the earliest register.
    Skew is that of report_clock_skew for setup: the worst related pair, clock gate enables
    included, with the clock uncertainty added and reconvergence credit taken off.

    =====  =========  =====  ======  ======  ======  ======  ======
    clock  sinks      count  mean    min     max     spread  skew
    =====  =========  =====  ======  ======  ======  ======  ======
    clk    registers  17355   186.5   172.6   200.6    28.0   168.8
    clk    macros         7   126.9   116.8   141.7    24.9
    pclk   registers   2107   160.5   155.8   168.0    12.3   236.6
    =====  =========  =====  ======  ======  ======  ======  ======

Static drop
-----------

``make handoff-reports`` (scripts/ir_picture.py) from the sign-off ir check:
16.7 mV on the worst rail (2.38% of 0.70 V), an estimate with 5 mW for each
SRAM.

.. image:: run09_ir_drop.png

Timing models
-------------

``make view-check`` (scripts/view_check.tcl), every port bit at SS and FF
against 2 ps:

::

    SS, layout build/final/tsu.def, sha256 4ba1514dba47; model build/views/tsu_ss.lib; parasitics build/views/tsu_ss.spef
    Times in ps; difference is model minus flat, allowed 2 ps.
    ==========  =====  =======  ================  =======================================  ======
    interface   ports  figures  worst difference  at                                       result
    ==========  =====  =======  ================  =======================================  ======
    stream      260    520      +0.49             in_ready clock to output, late           ok
    descriptor  257    514      +0.90             desc_data[123] clock to output, late     ok
    read0       269    538      +0.48             rd0_rsp_data[62] clock to output, late   ok
    read1       269    538      +0.48             rd1_rsp_data[142] clock to output, late  ok
    apb         81     162      +0.96             apb_paddr[5] setup                       ok
    scan        16     32       +0.81             scan_out[2] clock to output, late        ok
    ==========  =====  =======  ================  =======================================  ======
    FF, layout build/final/tsu.def, sha256 4ba1514dba47; model build/views/tsu_ff.lib; parasitics build/views/tsu_ff.spef
    Times in ps; difference is model minus flat, allowed 2 ps.
    ==========  =====  =======  ================  =======================================  ======
    interface   ports  figures  worst difference  at                                       result
    ==========  =====  =======  ================  =======================================  ======
    stream      260    520      +0.34             in_ready clock to output, late           ok
    descriptor  257    514      +0.55             desc_data[199] clock to output, late     ok
    read0       269    538      -0.21             rd0_rsp_valid clock to output, early     ok
    read1       269    538      -0.21             rd1_rsp_data[25] clock to output, early  ok
    apb         81     162      +0.51             apb_pslverr clock to output, late        ok
    scan        16     32       +0.50             scan_out[5] clock to output, late        ok
    ==========  =====  =======  ================  =======================================  ======

SLVT share
----------

``make slvt-final`` (scripts/slvt_share.py):

::

    RVT 64797  LVT 18487  SLVT 9455  SLVT share 10.2% (limit 25%)
