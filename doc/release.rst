Fibrolite-TSU release 1.0
=========================

Release 1.0 of Fibrolite-TSU is the routed ASAP7 macro that commit 24b5718
builds, with the RTL frozen at commit 7cbc913 and the outline 479.628 x
94.500 um. The block is **not signed off**: every check of the sign-off
command passes on it, but two of the project's own checks miss (stage balance
and the model check), and both stand in signoff/pending. Later commits change
only documents and run records, so they build the same layout.

Contents
--------

Nothing built is committed. ``make signoff`` rebuilds the layout from a clean
checkout and signs it off, and ``make views`` writes the hand-off views.

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL, testbench, model, unit benches and proofs
     - rtl/, tb/, model/, tests/
   * - constraints of the func and shift modes
     - constraints/
   * - synthesis, floorplan, power grid, placement, clock tree and scan,
       routing, ECO, final layout and views
     - tools/, flow/, scripts/
   * - sign-off configuration, the specification's limits, the record and
       the pending list
     - signoff/, runs/signoff.csv
   * - GDS, abstract LEF, SS and FF Liberty and SPEF, netlist, SDC of each
       mode
     - build/final/ and build/views/ after the build
   * - run records, stage and fanout reports, hand-off reports
     - runs/
   * - specification, interface, design review, integration notes
     - doc/

Figures
-------

From run 07, ``make signoff`` from a clean checkout, and its release run on
the same layout (runs/run07_release.rst). Both gave SIGNOFF PASS with 29
checks, the lock and the record compared, and the project's own checks
passed except the two below.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis, flops
     - 78,220, 19,398
   * - die, cell area, utilization
     - 45,325 um2, 14,659 um2, 56.6%
   * - setup slack at SS, func and shift
     - +17.5 ps, +4.90 ns
   * - hold slack at SS and FF
     - +27.9 ps, +11.9 ps
   * - clock latency, skew, port skew
     - 288, 41.2, 21.5 ps
   * - workload power (an estimate, with 5 mW for each SRAM)
     - 76.9 mW
   * - static drop, worst rail (an estimate)
     - 16.7 mV, 2.38% of 0.70 V
   * - plane latency, read latency
     - 40 cycles, 5 cycles
   * - triangle and further eye-region cycles x lanes
     - 72, 18
   * - SLVT share
     - 13.5%
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20

Open
----

* Stage balance: the broadcast registers and the descriptor port registers
  lie 231.7 and 393.9 ps below the slowest stage of the plane path (758.2 ps),
  against 188.6 ps. Three attempts closed every other stage.
* Model check: the SS model asks 6.5 ps more setup on ``rd1_req_valid`` and
  8.6 ps more hold on ``apb_paddr[0]`` than flat timing, against the check's
  5 ps.
* One surviving mutant, the broadcast registers' clock gate enable inverted,
  is reasoned equivalent with two lanes but not proved.
* Bank timing, power and drop rest on the SRAM's typical-only model and are
  estimates.
