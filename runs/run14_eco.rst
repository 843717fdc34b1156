Run 14: release 1.3.1, the descriptor flags as a metal-only ECO
===============================================================

Release 1.3.1 sets the descriptor's LAST and FIRST flags on the release 1.3
base (run 13) by the ECO stage and patched copy of the specification's
Metal-only changes section. How the stage was built and its mapping chosen
is in the record "Descriptor flags ECO" (runs/eco_flags.rst). Three runs
judged it:

* ``signoff run signoff/tsu_eco.toml --record`` on the ECO layout in
  build/, built from the same content as below: 28 checks passed, frozen
  failed on its item layer/M1 (below), and runs/signoff.csv took the
  ECO's 20 figures.
* ``make signoff`` from a clean clone of e48cc07, which rebuilt the base
  (the same DEF sha256 01f7f1e12192 as run 13, checked by the ECO stage
  before its edits), signed it off, ran its own checks, built the ECO, and
  signed that off with its own configuration and own checks, in 116
  minutes: SIGNOFF PASS for tsu (29 checks), SIGNOFF OPEN for tsu_eco (29
  checks passed, frozen open on its pending row, the record compared),
  every own check of both layouts passed, and make ended with status 0.
  The ECO's DEF (sha256 f5f7618ab7dd) and GDS (260b7de02063) equal those
  built in build/.
* ``signoff run signoff/tsu_eco.toml --release`` on the same layout:
  SIGNOFF FAIL with 29 checks passed and frozen failed, because a release
  admits no open item.

.. image:: run14_units.png

The five spares that the ECO took are ringed in magenta, in clusters c12
and c13 under the eye banks.

The ECO
-------

::

    eco: sha256 recorded 01f7f1e12192152d6724ea9eb097f8dd8678b8d194952759a67a68bcec3c42fa
    eco: sha256 of base  01f7f1e12192152d6724ea9eb097f8dd8678b8d194952759a67a68bcec3c42fa
    eco logic: pending  on spare_c13_flop_1       12.9 um from its place
    eco logic: set_n    on spare_c13_aoi21_0      11.7 um from its place
    eco logic: next     on spare_c13_oai21_0      12.7 um from its place
    eco logic: last     on spare_c12_inv_1        17.7 um from its place
    eco logic: first    on spare_c13_inv_0        21.5 um from its place
    eco route: 99578 nets held, 12 to route
    eco route: 0 router markers, 9 s
    gds_compare: 49 layers compared, 12 differ (M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7)
    def_wiring_compare: 12 nets differ, 12 ECO nets, 0 ECO nets unchanged

Sign-off
--------

::

    PASS  equiv        6 of 6 items passed, 284 s
    PASS  slack        36 of 36 items passed, 367 s
    FAIL  frozen       11 of 12 items passed, 378 s
            fail layer/M1: 12 changes: _019221_ (VIA12 new at 247.185 0.891), _067496_ (VIA12 new at 248.589 0.927), eco_desc_last (VIA12 new at 298.323 11.457), eco_first_next (VIA12 new at 325.647 11.223), eco_first_pending (VIA12 new at 322.029 11.151) and 7 more
    PASS  gatesim      24 of 24 items passed, 680 s
    PASS  power        4 of 4 items passed, 756 s
    PASS  goals        11 of 11 items passed, 0 s

The frozen check's other eleven items passed: ports, clock tree, placement,
base layers, pins, pin order, outline, and layers V7, M8, V8 and M9, with
cells added, removed, resized and moved all 0 and 12 nets rerouted, the
ECO's own count. Equivalence holds between the ECO netlist and the
resynthesized patched RTL, and the rtl check between the ECO netlist and
the patched RTL. Gate-level runs of all twelve bench runs, the new
``flags`` run among them, pass on the ECO netlist from three random starts
and from all ones.

The M1 item counts every new V1 via of the ECO's nets as an M1 change.
Each of them lands on a cell pin, with an M1 enclosure of 18 x 22 nm that
lies inside the pin's M1 shape, and the ECO stage checks that every one
does (53 vias, none outside a pin). The GDS comparison by layer finds M1
unchanged. A rerouted net also gets new vias at pins it had before, but no
change that uses a spare gate's output can avoid a new V1 via, since the
base has none there. The item stays open in signoff/pending as a fault of
the command, with the GDS comparison standing in for it, and release 1.3.1
is not signed off.

Own checks
----------

From ``make signoff`` of the clean clone, on the ECO's layout and views:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, on the ECO netlist
     - 8 of 8 chains, ``spare_c13_flop_1`` shifting in its chain
   * - four-state reset check, on the patched RTL
     - 16 of 16
   * - stage and fanout reports
     - the same as release 1.3 (STAGE BALANCE PASS, FANOUT PASS)
   * - SLVT share
     - 12.8%
   * - floorplan check
     - all checks met
   * - model check, views of the ECO layout
     - 0 of 2,304 figures outside 2 ps at SS, 0 of 2,304 at FF
   * - spare report, used spares allowed
     - PASS, 5 used, 775 free, within 25.7 um of every point for each type
   * - ECO stage checks on bad inputs
     - 4 of 4 fail as they must: hash check on a changed base, V1 landing on
       a moved via, wiring comparison on a moved net, GDS comparison on an
       added M1 shape

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 (release 1.3)
     - run 14 (release 1.3.1)
   * - setup at SS, func and shift
     - +24.7 ps, +4.76 ns
     - +24.7 ps, +4.76 ns
   * - hold at SS and FF
     - +28.8, +11.7 ps
     - +28.8, +11.7 ps
   * - workload power
     - 53.85 mW
     - 53.85 mW
   * - static drop
     - 11.1 mV (1.58%)
     - 11.1 mV (1.58%)
   * - coverage, lines and branches
     - 99.8%, 99.7%
     - 100%, 100%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - cells after synthesis
     - 79,760
     - 79,299 (the patched RTL's own synthesis, which equivalence reads)

The new paths keep at least +178 ps of setup and +86.6 ps of hold at SS and
+34.3 ps of hold at FF (the ECO stage's own timing of its nets), so the
block's worst paths are those of release 1.3. The patched RTL's synthesis
has 461 fewer cells than release 1.3's because synthesis rearranges the
whole netlist for any change. It serves only as the reference of the
equivalence check.

Hand-off
--------

``make eco-handoff`` on the clean clone wrote the ECO layout's views,
cells, area and power by unit and by cause, the drop map, the clock tree
reports, the SLVT share and the picture. Its first run stopped in the power
budget, which looked for one final DEF among the sign-off run's inputs and
found two, the ECO's and the base's (the frozen start). The script now looks
the given DEF up by its path (f2d5a05). The second run's reports passed,
and its picture stopped because the list of used spares reached the
picture's command line with newlines. The list is now joined with spaces,
and the picture made with it is the one above. The 104 spare flops count among the free-running registers:

::

    registers, free-running                         3,489     4.889      0.347    0.004   5.240   27.8%
    computed total                                256,349    11.120      6.676    1.056  18.852  100.0%
    sign-off power                                                                       53.852

What was not run
----------------

* The equivalence checker of the project's own flow did not settle the ECO
  netlist against the patched RTL directly (no answer in four setups). The
  sign-off command's equiv and rtl checks did.
* The ECO stage maps the logic onto spares with no spare buffers. A change
  whose spares lay far apart would fail its own timing check instead.
