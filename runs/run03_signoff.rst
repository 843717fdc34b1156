Run 03: whole sign-off after the bench and port-entry fixes
===========================================================

The same layout as run 02 (RTL of commit 5eaab27), signed off again after
the bench learned to wait for the power-up reset and the sign-off
configuration gave the scan ports, the shift mode and the clock and reset
pins their port entries. The run took 30 minutes and recorded its figures in
runs/signoff.csv.

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 42 s
  PASS  structure    6 of 6 items passed, 48 s
  PASS  design       14 of 14 items passed, 49 s
  PASS  placement    4 of 4 items passed, 54 s
  PASS  bench        14 of 14 items passed, 67 s
  PASS  grid         7 of 7 items passed, 71 s
  PASS  macros       7 of 7 items passed, 117 s
  PASS  coverage     4 of 4 items passed, 123 s
  PASS  crossings    6 of 6 items passed, 185 s
  PASS  equiv        6 of 6 items passed, 202 s
  PASS  mutants      2 of 2 items passed, 327 s
  PASS  electrical   13 of 13 items passed, 407 s
  PASS  parasitics   3 of 3 items passed, 412 s
  PASS  slack        36 of 36 items passed, 418 s
  PASS  corners      11 of 11 items passed, 418 s
  PASS  lvs          7 of 7 items passed, 440 s
  PASS  gatesim      20 of 20 items passed, 584 s
  PASS  power        4 of 4 items passed, 733 s
  PASS  drc          3 of 3 items passed, 812 s
  PASS  routing      6 of 6 items passed, 816 s
  PASS  ir           2 of 2 items passed, 910 s
  PASS  rtl          7 of 7 items passed, 995 s
  PASS  exceptions   3 of 3 items passed, 1783 s
  PASS  constrained  19 of 19 items passed, 1783 s
  PASS  clocks       16 of 16 items passed, 1783 s
  PASS  sdc          21 of 21 items passed, 1784 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF
     - +27.6 / +212.8 / +281.6 ps
   * - hold slack, func SS / TT / FF
     - +26.2 / +17.8 / +11.3 ps
   * - clock latency, skew, port skew
     - 310 ps, 47.8 ps, 14.0 ps
   * - clock slew at TT
     - 35.7 ps (limit 60)
   * - power on the workload
     - 80.6 mW, of which 56.0 mW in the SRAMs (5 mW each added)
   * - static IR drop
     - 1.96% (13.7 mV), worst rail
   * - die, cell area, utilization
     - 47,144 um2, 16,156 um2, 57.6%
   * - placed cells, synthesized cells
     - 105,294, 83,754
   * - wire length
     - 1,044 mm, none on M1, M8 or M9

Every check of the sign-off command passed (SIGNOFF PASS). The design is
still not signed off: the project's stage-balance check fails (run 02), and
it stands in signoff/pending. Paths that touch the SRAMs, and the power and
drop figures, rest on the SRAM's typical-only view and are estimates. The
DRC deck ran on 98 of the die's 490 windows, as the command does on a die
this size. The run was made on the existing build, not from a clean
checkout with make signoff.
