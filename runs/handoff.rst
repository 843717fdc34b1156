Hand-off reports of release 1.0
===============================

Short excerpts of the reports of the final layout (run 07). A clean
checkout of commit 9e4e1a8 built it with ``make final views``, and
``make signoff`` ran on it after the checkout moved to commit 24b5718, which
changed only run records. Its final DEF and netlist are byte-identical to
run 06's. Each names the script and
make target that wrote it. Power and the drop map come from the sign-off
run of run 06 on the same layout.

Layout picture
--------------

``make layout-picture`` (scripts/unit_picture.py): cells by top-level unit,
the seven macros outlined, no wiring.

.. image:: run07_units.png

Stage report
------------

``make layout-reports`` (scripts/stage_report.tcl), routed layout, SS with
5% derates:

::

    stage         delay_ps  below_ps    ends  worst_endpoint
    recip_01         661.2      97.0      41  u_plane_path.u_recip.st01_fraction[32]$_DFF_P_/D
    recip_02         758.2       0.0      77  u_plane_path.u_recip.st02_remainder[24]$_DFF_P_/D
    recip_03         733.3      24.9      79  u_plane_path.u_recip.st03_remainder[24]$_DFF_P_/D
    recip_04         728.8      29.3      82  u_plane_path.u_recip.st04_remainder[33]$_DFF_P_/D
    recip_05         741.9      16.2      84  u_plane_path.u_recip.st05_remainder[33]$_DFF_P_/D
    recip_06         727.7      30.4      86  u_plane_path.u_recip.st06_remainder[32]$_DFF_P_/D
    recip_07         694.1      64.1      88  u_plane_path.u_recip.st07_remainder[7]$_DFF_P_/D
    recip_08         731.5      26.6      91  u_plane_path.u_recip.st08_remainder[15]$_DFF_P_/D
    recip_09         724.9      33.2      93  u_plane_path.u_recip.st09_remainder[29]$_DFF_P_/D
    recip_10         725.0      33.2      95  u_plane_path.u_recip.st10_remainder[31]$_DFF_P_/D
    recip_11         716.2      42.0      99  u_plane_path.u_recip.st11_remainder[33]$_DFF_P_/D
    recip_12         638.8     119.3      32  u_plane_path.u_recip.rdet[27]$_DFF_P_/D
    sub_1            690.5      67.7     520  u_input_stage.u_attribute.g_subtractor[5].u_subtractor.st1_smaller[0]$_DFF_P_/D
    sub_2            717.4      40.8     392  u_input_stage.u_attribute.g_subtractor[0].u_subtractor.st2_exponent[8]$_DFF_P_/D
    attribute_out     608.2     149.9     768  u_input_stage.u_attribute.shared_d1[111]$_DFF_P_/D
    context          626.2     131.9    2038  u_plane_path.u_plane_context.ctx_constants_second[117]$_DFF_P_/D
    broadcast        526.5     231.7     192  u_plane_path.u_plane_context.bc_offset[9]$_DFF_P_/D  THIN
    fma_1            607.9     150.2     934  u_plane_path.u_lane0.u_fma.st1_addend[51]$_DFF_P_/D
    fma_2            712.5      45.7     340  u_plane_path.u_lane0.u_fma.st2_low_sum[25]$_DFF_P_/D
    fma_3            617.5     140.7     196  u_plane_path.u_lane1.u_fma.st3_leading_zeros[0]$_DFF_P_/D
    fma_4            609.9     148.2    1654  u_plane_path.u_write_stage.g_eye[0].gather_first3[8]$_DFF_P_/D
    descriptor       364.2     393.9     259  u_plane_path.u_write_stage.desc_data[116]$_DFF_P_/D  THIN
    slowest stage 758.2 ps, limit 188.6 ps below it
    FAIL broadcast: 231.7 ps below the slowest stage
    FAIL descriptor: 393.9 ps below the slowest stage
    STAGE BALANCE FAIL

Fanout report
-------------

``make layout-reports`` (scripts/fanout_report.tcl). The merged columns come
from the placed database with each signal's clones merged into one register
(scripts/fanout_merge.tcl, ``make fanout-report``); the full per-register
list is build/reports/fanout_registers.txt.

::

    Broadcast fanout (scripts/fanout_report.tcl): loads on each register's output net (limit 24),
    loads behind buffers and inverters, and the worst setup slack (ps, SS) through each register on this
    layout, on the placed database, and through each signal's first clone with its clones merged into it there.
    
    group              signals cloned  regs | loads behind layout_ps | placed_ps | loads behind merged_ps
    reciprocal              32      0    32 |     6      7    +176.0 |     -66.4 |     6      7     -66.4
    rdet_first              32      0    32 |     5      5    +178.2 |      +7.7 |     5      5      +7.5
    rdet_second             32      0    32 |     5      5    +160.0 |      +0.4 |     5      5      +0.1
    bc_position             64      0    64 |     3      3    +191.9 |     -60.9 |     3      3     -60.9
    bc_offset               64      0    64 |     3      3    +258.4 |      +5.4 |     3      3      +4.3
    bc_sx                   32      0    32 |     3      3    +190.6 |     +14.8 |     3      3     +14.6
    bc_sy                   32      0    32 |     3      3    +175.8 |      +1.6 |     3      3      +1.6
    lane_selects            99     95   230 |    17     19    +169.8 |     -24.1 |    42     55    -268.0
    sequencer_selects        1      1     3 |    18     29    +126.5 |     +46.7 |     8     78      -1.8
    
    Signals with clones: 96; the 12 with least slack when merged
    signal                                           clones | loads behind layout_ps | placed_ps | loads behind merged_ps
    u_plane_path.u_lane0.sel_c[11]                        4 |    17     17    +216.1 |     +21.2 |    42     55    -268.0
    u_plane_path.u_lane0.sel_c[10]                        4 |    17     17    +203.3 |     +32.8 |    42     55    -239.4
    u_plane_path.u_lane0.sel_c[8]                         4 |    16     16    +212.5 |     +26.4 |    35     42    -232.0
    u_plane_path.u_lane0.sel_c[12]                        4 |    17     17    +187.8 |     +17.6 |    36     49    -229.7
    u_plane_path.u_lane0.sel_c[7]                         4 |    17     17    +217.6 |     +18.8 |    36     49    -220.9
    u_plane_path.u_lane0.sel_c[6]                         4 |    16     16    +201.5 |     +17.3 |    41     53    -211.1
    u_plane_path.u_lane0.sel_c[3]                         4 |    17     17    +217.6 |     +29.1 |    37     43    -210.2
    u_plane_path.u_lane0.sel_c[9]                         4 |    10     10    +220.9 |     +32.0 |    29     35    -210.0
    u_plane_path.u_lane0.sel_c[4]                         4 |    17     17    +198.4 |     +18.7 |    42     55    -192.0
    u_plane_path.u_lane0.sel_c[5]                         4 |    17     17    +191.9 |     +54.7 |    33     51    -178.8
    u_plane_path.u_lane0.sel_c[1]                         4 |    17     17    +221.0 |     +49.0 |    34     46    -165.6
    u_plane_path.u_lane1.sel_c[1]                         4 |    12     12    +240.0 |     +67.7 |    29     36    -165.2
    
    ...
    FANOUT PASS (521 registers in 388 signals)

Cells and area by unit
----------------------

``make handoff-reports`` (scripts/unit_map.py) on the final netlist:

::

    Cells and area by unit of build/final/tsu.v (sha256 093bead8ac04).
    Cells without a unit in their name are given the unit of the nearest cells that they feed;
    0 cells were left unassigned. Shares are of the cell area without fill, tap and decap.
    
    ===================  =======  =========  ===============  =====  ======  ================
    unit                 cells    registers  cell area (um2)  share  macros  macro area (um2)
    ===================  =======  =========  ===============  =====  ======  ================
    u_banks                8,124      1,163          1,005.9   6.9%       7          10,621.9
    u_input_stage         41,094      7,126          6,278.4  42.8%
    u_plane_path          33,481      6,875          5,298.6  36.1%
    u_apb_regs             5,222      2,105          1,014.7   6.9%
    u_region_sets          3,430      2,103            838.3   5.7%
    u_core_reset              46         22              9.1   0.1%
    u_core_reset_sync          8          2              1.2   0.0%
    u_apb_reset_sync           7          2              1.0   0.0%
    clock tree             1,155          0            211.7   1.4%
    fill, tap and decap  167,313          0         18,496.7
    total                259,880     19,398         33,155.6              7          10,621.9
    ===================  =======  =========  ===============  =====  ======  ================

Workload power by unit
----------------------

``make handoff-reports`` (scripts/unit_map.py) from the sign-off power
check's instance powers:

::

    Workload power by unit, in mW, from the power check of the sign-off run in /var/cache/fibrolite-tsu/clean06_build/signoff/tsu
    (layout sha256 902a9bcefb8f, corner TT, the bench workload of 10901 ns on the final netlist, extracted parasitics).
    The sign-off figure of 76.9 mW adds 35.0 mW to the macros' own Liberty power, its estimate of the SRAM accesses, which is not in this table.
    
    ===================  ========  =========  =======  =====  =====
    unit                 internal  switching  leakage  total  share
    ===================  ========  =========  =======  =====  =====
    u_banks                 20.99       0.47    0.904  22.36  53.4%
    u_plane_path             6.24       2.83    0.088   9.16  21.9%
    u_input_stage            4.53       1.36    0.059   5.95  14.2%
    u_region_sets            0.05       0.00    0.001   0.05   0.1%
    u_core_reset             0.03       0.00    0.000   0.03   0.1%
    u_apb_regs               0.02       0.00    0.001   0.02   0.0%
    u_core_reset_sync        0.00       0.00    0.000   0.00   0.0%
    u_apb_reset_sync         0.00       0.00    0.000   0.00   0.0%
    clock tree               1.36       2.95    0.005   4.32  10.3%
    fill, tap and decap      0.00       0.00    0.000   0.00   0.0%
    total                   33.22       7.61    1.058  41.89
    ===================  ========  =========  =======  =====  =====

Static drop
-----------

``make handoff-reports`` (scripts/ir_picture.py) from the sign-off ir check's
voltages. The percentages are of the 0.70 V that the sign-off command takes
as the supply; against the 0.63 V of the SS corner the worst rail drops
2.65%.

.. image:: run07_ir_drop.png

Clock tree
----------

``make handoff-reports`` (scripts/clock_tree_report.tcl), SS and FF, with
the SPEF of each corner's view:

::

    Clock tree at SS, build/final/tsu.def, sha256 902a9bcefb8f
    Latest rising arrival at each sink in ps; spread is the latest less the earliest register.
    Skew is that of report_clock_skew for setup: the worst related pair, clock gate enables
    included, with the clock uncertainty added and reconvergence credit taken off.
    
    =====  =========  =====  ======  ======  ======  ======  ======
    clock  sinks      count  mean    min     max     spread  skew
    =====  =========  =====  ======  ======  ======  ======  ======
    clk    registers  17291   307.7   287.0   332.2    45.1   272.4
    clk    macros         7   190.5   151.3   228.1    76.8
    pclk   registers   2107   282.7   273.1   290.1    17.0   302.3
    =====  =========  =====  ======  ======  ======  ======  ======

::

    Clock tree at FF, build/final/tsu.def, sha256 902a9bcefb8f
    Latest rising arrival at each sink in ps; spread is the latest less the earliest register.
    Skew is that of report_clock_skew for setup: the worst related pair, clock gate enables
    included, with the clock uncertainty added and reconvergence credit taken off.
    
    =====  =========  =====  ======  ======  ======  ======  ======
    clock  sinks      count  mean    min     max     spread  skew
    =====  =========  =====  ======  ======  ======  ======  ======
    clk    registers  17291   176.5   163.2   190.4    27.2   169.4
    clk    macros         7   117.9    95.4   142.4    47.0
    pclk   registers   2107   163.3   157.8   169.7    11.9   241.4
    =====  =========  =====  ======  ======  ======  ======  ======

SLVT share
----------

``scripts/slvt_share.py`` on the final netlist:

::

    RVT 62476  LVT 17635  SLVT 12456  SLVT share 13.5% (limit 25%)

Timing models against flat timing
---------------------------------

``make view-check`` (scripts/view_check.tcl). Two SS figures lie outside the
check's 5 ps, both with the model asking more than the layout needs; they
stand in signoff/pending.

::

    SS, layout build/final/tsu.def, sha256 902a9bcefb8f; model build/views/tsu_ss.lib; parasitics build/views/tsu_ss.spef
    Times in ps; difference is model minus flat, allowed 5 ps.
    
    ==========  ===============  ======================  =====  =====  ==========  ======
    interface   port             figure                  model  flat   difference  result
    ==========  ===============  ======================  =====  =====  ==========  ======
    stream      in_data[0]       setup                   -58.6  -58.7  +0.1        ok
    stream      in_data[0]       hold                    158.5  158.5  +0.0        ok
    stream      in_valid         setup                   160.4  160.5  -0.1        ok
    stream      in_valid         hold                    189.9  189.8  +0.1        ok
    stream      in_ready         clock to output, late   610.9  610.3  +0.6        ok
    stream      in_ready         clock to output, early  513.4  513.3  +0.1        ok
    descriptor  desc_data[0]     clock to output, late   534.6  534.3  +0.3        ok
    descriptor  desc_data[0]     clock to output, early  455.7  455.8  -0.1        ok
    descriptor  desc_valid       clock to output, late   483.7  483.4  +0.3        ok
    descriptor  desc_valid       clock to output, early  403.9  403.9  +0.0        ok
    read0       rd0_req_bank[0]  setup                   -15.8  -15.9  +0.1        ok
    read0       rd0_req_bank[0]  hold                    131.6  131.0  +0.6        ok
    read0       rd0_req_valid    setup                   106.6  106.1  +0.5        ok
    read0       rd0_req_valid    hold                    146.0  146.0  +0.0        ok
    read0       rd0_req_ready    clock to output, late   464.1  463.7  +0.4        ok
    read0       rd0_req_ready    clock to output, early  385.6  385.6  +0.0        ok
    read0       rd0_rsp_valid    clock to output, late   471.9  471.6  +0.3        ok
    read0       rd0_rsp_valid    clock to output, early  395.2  395.3  -0.1        ok
    read1       rd1_req_bank[0]  setup                   -46.4  -46.4  +0.0        ok
    read1       rd1_req_bank[0]  hold                    151.4  151.1  +0.3        ok
    read1       rd1_req_valid    setup                   109.2  102.7  +6.5        MISS
    read1       rd1_req_valid    hold                    160.2  160.2  +0.0        ok
    read1       rd1_req_ready    clock to output, late   475.7  475.4  +0.3        ok
    read1       rd1_req_ready    clock to output, early  395.3  395.3  +0.0        ok
    read1       rd1_rsp_valid    clock to output, late   472.2  472.0  +0.2        ok
    read1       rd1_rsp_valid    clock to output, early  395.5  395.6  -0.1        ok
    apb         apb_paddr[0]     setup                   539.5  539.2  +0.3        ok
    apb         apb_paddr[0]     hold                    -62.5  -71.1  +8.6        MISS
    apb         apb_pwrite       setup                   496.3  496.0  +0.3        ok
    apb         apb_pwrite       hold                    -78.7  -78.8  +0.1        ok
    apb         apb_prdata[0]    clock to output, late   587.8  587.2  +0.6        ok
    apb         apb_prdata[0]    clock to output, early  498.8  499.2  -0.4        ok
    apb         apb_pslverr      clock to output, late   534.8  534.5  +0.3        ok
    apb         apb_pslverr      clock to output, early  471.3  471.3  +0.0        ok
    ==========  ===============  ======================  =====  =====  ==========  ======

::

    FF, layout build/final/tsu.def, sha256 902a9bcefb8f; model build/views/tsu_ff.lib; parasitics build/views/tsu_ff.spef
    Times in ps; difference is model minus flat, allowed 5 ps.
    
    ==========  ===============  ======================  =====  =====  ==========  ======
    interface   port             figure                  model  flat   difference  result
    ==========  ===============  ======================  =====  =====  ==========  ======
    stream      in_data[0]       setup                   -57.8  -57.8  +0.0        ok
    stream      in_data[0]       hold                    105.4  105.4  +0.0        ok
    stream      in_valid         setup                   99.1   99.2   -0.1        ok
    stream      in_valid         hold                    106.8  106.8  +0.0        ok
    stream      in_ready         clock to output, late   322.0  321.5  +0.5        ok
    stream      in_ready         clock to output, early  279.3  279.6  -0.3        ok
    descriptor  desc_data[0]     clock to output, late   278.9  278.9  +0.0        ok
    descriptor  desc_data[0]     clock to output, early  241.9  242.0  -0.1        ok
    descriptor  desc_valid       clock to output, late   254.6  254.5  +0.1        ok
    descriptor  desc_valid       clock to output, early  219.4  219.4  +0.0        ok
    read0       rd0_req_bank[0]  setup                   -41.9  -41.9  +0.0        ok
    read0       rd0_req_bank[0]  hold                    106.7  106.4  +0.3        ok
    read0       rd0_req_valid    setup                   34.0   33.8   +0.2        ok
    read0       rd0_req_valid    hold                    110.6  110.6  +0.0        ok
    read0       rd0_req_ready    clock to output, late   255.7  255.6  +0.1        ok
    read0       rd0_req_ready    clock to output, early  219.4  219.4  +0.0        ok
    read0       rd0_rsp_valid    clock to output, late   254.7  254.7  +0.0        ok
    read0       rd0_rsp_valid    clock to output, early  218.3  218.5  -0.2        ok
    read1       rd1_req_bank[0]  setup                   -55.1  -55.1  +0.0        ok
    read1       rd1_req_bank[0]  hold                    113.8  113.7  +0.1        ok
    read1       rd1_req_valid    setup                   29.0   25.3   +3.7        ok
    read1       rd1_req_valid    hold                    111.3  111.3  +0.0        ok
    read1       rd1_req_ready    clock to output, late   260.5  260.4  +0.1        ok
    read1       rd1_req_ready    clock to output, early  224.0  224.0  +0.0        ok
    read1       rd1_rsp_valid    clock to output, late   254.8  254.7  +0.1        ok
    read1       rd1_rsp_valid    clock to output, early  218.4  218.6  -0.2        ok
    apb         apb_paddr[0]     setup                   243.8  243.6  +0.2        ok
    apb         apb_paddr[0]     hold                    4.6    3.3    +1.3        ok
    apb         apb_pwrite       setup                   210.0  209.8  +0.2        ok
    apb         apb_pwrite       hold                    -2.2   -2.4   +0.2        ok
    apb         apb_prdata[0]    clock to output, late   305.8  305.7  +0.1        ok
    apb         apb_prdata[0]    clock to output, early  267.6  267.7  -0.1        ok
    apb         apb_pslverr      clock to output, late   285.2  284.9  +0.3        ok
    apb         apb_pslverr      clock to output, early  250.2  250.3  -0.1        ok
    ==========  ===============  ======================  =====  =====  ==========  ======
