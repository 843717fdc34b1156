Run 20: release run of release 2.1
==================================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 60cbdc4
(the release 2.1 records) with an empty build folder, at 8 threads for the
stamped stages. It built release 2.0's layout and the compact derivative's
from synthesis, checked both final DEFs against their records, ran
signoff/tsu.toml, signoff/tsu_1200.toml and signoff/tsu_compact.toml one
after the other under the release bars, and ran both layouts' own checks
beside them.

The run was started three times in that clone:

1. The first start stopped in release 2.0's routing when the machine's disk
   filled (the router could not write its database). Old build folders of
   earlier runs were removed, and the clone was made again from empty.
2. The second start built both layouts, passed both DEF checks and was in
   the first sign-off run when it was stopped from outside (its shell
   ended).
3. The third start ran ``make signoff SIGNOFF_FLAGS=--release`` again in
   that clone. The stamps of the synthesis and both layouts matched, so the
   layouts built by the second start from the empty folder were kept; every
   sign-off run and own check ran from the start.

Results
-------

The third start took 110 minutes and ended with status 0.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - release 2.0's final DEF (``make check-base-def``)
     - PASS, sha256 06106e41e62b, as released; GDS a65ca907ff63, as in run 17
   * - the derivative's final DEF (``make VARIANT=compact check-layout-def``)
     - PASS, sha256 47df8ddd6a09, as in run 19; GDS 50dbd6b831eb
   * - ``signoff run signoff/tsu.toml --release``
     - SIGNOFF PASS, 28 checks, record 22 of 22 compared (setup +141.6 ps
       at 0.943 ns, 54.49 mW)
   * - ``signoff run signoff/tsu_1200.toml --release``
     - SIGNOFF PASS, 28 checks, record 22 of 22 compared (setup +31.6 ps,
       hold +9.1 ps, 61.45 mW)
   * - ``signoff run signoff/tsu_compact.toml --release``
     - SIGNOFF PASS, 28 checks, record 22 of 22 compared (38,614 um2, setup
       +15.3 ps, hold +9.1 ps, 61.32 mW)
   * - release 2.0's own checks
     - 12 of 12 passed (scan shift, reset check of the RTL and of the final
       netlist, stage and fanout reports, SLVT, floorplan, model check,
       spare report and its bad inputs, ECO faults, equivalence of the final
       netlist, pin table)
   * - the derivative's own checks
     - 11 of 11 passed (as run 19)

In each run the lock check was N/A, because the clone has no locked folder
beside it; ``signoff lock`` in the working tree gives LOCK PASS.

CI (``bash .ci/run`` from a fresh clone of d07876c with an empty HOME),
beside this run: 12 of 12 steps passed in 917 s. The derivative's steps took
76 s (placement), 25 s (floorplan check with the pin order) and 486 s
(early sign-off, beside the other early runs).
