Run 04: make signoff from a clean checkout
==========================================

A fresh clone of commit e0b130d with an empty build folder ran CI (.ci/run, 6
steps passed in about 11 minutes) and then ``make signoff THREADS=8``: the
flow from synthesis to GDS and views, the sign-off command and the
project's own checks. The final netlist came out byte for byte equal to
that of runs 02 and 03, and the record check found every figure within 2%
of runs/signoff.csv.

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 42 s
  PASS  placement    4 of 4 items passed, 44 s
  PASS  design       14 of 14 items passed, 55 s
  PASS  structure    6 of 6 items passed, 65 s
  PASS  grid         7 of 7 items passed, 73 s
  PASS  bench        14 of 14 items passed, 73 s
  PASS  coverage     4 of 4 items passed, 128 s
  PASS  macros       7 of 7 items passed, 136 s
  PASS  crossings    6 of 6 items passed, 171 s
  PASS  equiv        6 of 6 items passed, 192 s
  PASS  mutants      2 of 2 items passed, 291 s
  PASS  electrical   13 of 13 items passed, 321 s
  PASS  parasitics   3 of 3 items passed, 322 s
  PASS  corners      11 of 11 items passed, 327 s
  PASS  slack        36 of 36 items passed, 327 s
  PASS  lvs          7 of 7 items passed, 350 s
  PASS  gatesim      20 of 20 items passed, 408 s
  PASS  power        4 of 4 items passed, 556 s
  PASS  drc          3 of 3 items passed, 656 s
  PASS  routing      6 of 6 items passed, 695 s
  PASS  ir           2 of 2 items passed, 696 s
  PASS  rtl          7 of 7 items passed, 749 s
  PASS  exceptions   3 of 3 items passed, 1522 s
  PASS  constrained  19 of 19 items passed, 1522 s
  PASS  clocks       16 of 16 items passed, 1522 s
  PASS  sdc          21 of 21 items passed, 1523 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Project's own checks in the same run
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain (final netlist)
     - 8 of 8 chains pass
   * - four-state reset check (RTL, resets of 4 and 16 cycles after a
       26-cycle power-up)
     - 16 of 16 pass
   * - stage balance, broadcast fanout, SLVT share, floorplan check
     - stage balance fails as in run 02 (five groups 311 to 483 ps below the slowest, 769 ps); fanout passes (17 loads at most); SLVT 11.6% passes; the floorplan check crashed on the routed DEF (its wire-layer test called a method this OpenROAD lacks) and was mended to read the DEF's NETS section, after which it passes on the same layout (not yet seen failing on a signal wire above M7)

The sign-off command passes every check. The design is still not signed
off because the stage-balance check fails; it stands in signoff/pending.
