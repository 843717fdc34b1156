Run 22: release run of release 2.2
==================================

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit be76cd5
(the release 2.2 records) with an empty build folder, at 8 threads for the
stamped stages. It built both layouts from synthesis, checked both final
DEFs against their records, ran signoff/tsu.toml, signoff/tsu_1200.toml and
signoff/tsu_compact.toml one after the other under the release bars, and
ran both layouts' own checks beside them. It took 79 minutes and ended with
status 2: the run of signoff/tsu.toml was killed by the kernel for want of
memory 316 s in, after its equivalence check, while CI of 008bfed and
``make test`` ran on the same machine beside the own checks. The other two
configurations and every own check passed. signoff/tsu.toml was then run
again under the release bars in the same clone, alone on the machine
(``signoff run signoff/tsu.toml --release``).

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - final DEF in release 2.0's outline (``make check-base-def``)
     - PASS, sha256 3991d1f08ea7, as in run 21; GDS 55709e318ae2, as in
       run 21
   * - compact final DEF (``make VARIANT=compact check-layout-def``)
     - PASS, sha256 0b329b9156a6, as in run 21; GDS 67da7c63f2e5
   * - ``signoff run signoff/tsu.toml --release``, in ``make signoff``
     - killed by the kernel (out of memory) after 316 s, the checks up to
       equivalence passed
   * - ``signoff run signoff/tsu.toml --release``, alone
     - SIGNOFF PASS, 28 checks, record 22 of 22 compared (setup +124.8 ps
       at 0.943 ns, hold +10.3 ps, 54.29 mW), in 27 minutes
   * - ``signoff run signoff/tsu_1200.toml --release``
     - SIGNOFF PASS, 28 checks, record 22 of 22 compared (setup +14.8 ps,
       hold +10.3 ps, 61.21 mW)
   * - ``signoff run signoff/tsu_compact.toml --release``
     - SIGNOFF PASS, 28 checks, record 22 of 22 compared (38,614 um2, setup
       +11.1 ps, hold +10.3 ps, 61.16 mW)
   * - own checks in release 2.0's outline
     - 12 of 12 passed
   * - own checks of the compact layout
     - 11 of 11 passed

In each run the lock check was N/A, because the clone has no locked folder
beside it; ``signoff lock`` in the working tree gives LOCK PASS.

CI
--

``bash .ci/run`` from a fresh clone with an empty HOME, beside this run:

* On 008bfed: 11 of 12 steps passed in 1,020 s; make test failed in one
  part, the FIRST-accept flag mutant, whose patch applied to the plane path
  only with an offset of one line after the fourth select copy added a line
  there. The mutant bench refuses such a patch by design.
* On 5ba6fc3, with the patch's hunk moved one line and its content
  unchanged: 12 of 12 steps passed in 552 s. make test alone on the same
  tree (``TEST_JOBS=3``) passed its 25 parts in 654 s.

The patch is no input of the sign-off command, the layouts or the own
checks, so this release run stands for 5ba6fc3 as well.
