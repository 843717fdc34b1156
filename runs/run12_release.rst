Run 12: release 1.2 signed off
==============================

Release 1.2 holds the macro clock gates, the rank gates with the group
select cleared in reset, hold repair with a setup margin (run 11), and the
reciprocal bench's check against the valid-bit mutant. Four runs judged its
layout, which every build gave byte for byte (DEF sha256 5ecf3f3929f5, and
the GDS with zero dates 33fb8593bb1b in build/ and in the clean clone).

* The record run: ``signoff run signoff/tsu.toml --record`` on the layout of
  9e9cd8b built in build/ (the RTL and flow of the release): SIGNOFF PASS
  with 28 checks, and runs/signoff.csv renewed (committed in 056649c).
* ``make signoff`` from a clean clone of 006c5ee with an empty build folder,
  in 52 minutes: SIGNOFF PASS with 29 checks, the record compared, and every
  own check passed but one. The scan shift simulation did not build,
  because its cell models had only the ICGx1 clock gate of the bench's
  models and the banks' gates are ICGx8DC:

  ::

      %Error-MODMISSING: build/final/tsu.v:551739:2: Cannot find file containing module: 'ICGx8DC_ASAP7_75t_L'
      0 passed, 1 failed

  Commit 59674da gives every other ICG cell a wrapper of that model, and
  ``make scan-shift`` on the same layout then passed 8 of 8 chains.
* ``signoff run signoff/tsu.toml --release`` on the clean layout of
  006c5ee: SIGNOFF PASS with 29 checks.
* ``make signoff`` from a clean clone of 59674da, in 51 minutes: the same
  layout (DEF and GDS sha256 as above), SIGNOFF PASS with 29 checks and the
  record compared, and every own check passed (scan shift 8 of 8, reset
  check 16 of 16, stage and fanout reports, SLVT 8.8%, floorplan check,
  model check 0 of 2,304 at SS and FF); ``make signoff`` ended with
  status 0.

CI (.ci/run from a fresh clone with an empty HOME) passed 6 of 6 steps on
006c5ee and again on 59674da, in 25 minutes each.

Sign-off
--------

::

    PASS  gatesim      22 of 22 items passed, 576 s
    PASS  power        4 of 4 items passed, 686 s
    PASS  drc          3 of 3 items passed, 744 s
    PASS  rtl          7 of 7 items passed, 757 s
    PASS  mutants      2 of 2 items passed, 805 s
    PASS  ir           2 of 2 items passed, 835 s
    PASS  clocks       16 of 16 items passed, 1414 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lines above are the release run's (``--release``, no item may be open);
every other check passed as well.

The mutant draw caught 29 of 30 (control 20 of 20). The survivor sets
``valid_stage`` bit 1 in reset, which only loads the reciprocal's stage 3
once more and changes no port. The reciprocal bench now fails on it
(make test-mutant-recip-valid). Coverage is 99.8% of lines and 99.7% of
branches: the zero-divisor branch of the reciprocal's rounding stage
(``if (st11_zero)``) is no longer reached by the bench, because a zero
determinant never enters the gated ranks. The reciprocal bench reaches it.

Own checks
----------

From ``make signoff`` of the clean clone of 59674da:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 8 of 8 chains
   * - four-state reset check
     - 16 of 16
   * - stage report
     - STAGE BALANCE PASS: slowest rank 744.1 ps (recip_02), every rank
       within 172.6 ps (fma_1), limit 188.6 ps
   * - fanout report
     - FANOUT PASS: 521 registers in 388 signals, 19 loads at most
   * - SLVT share
     - 8.8% (limit 25%)
   * - floorplan check
     - all checks met
   * - model check
     - 0 of 2,304 figures outside 2 ps at SS, 0 of 2,304 at FF

Ten worst setup paths at SS
---------------------------

From the sign-off timing of func mode at SS (scripts/worst_paths.py on the
record run's sta.tsv):

::

    slack (ps) | from | to
    +24.5 | u_plane_path.u_recip.st01_fraction[0]$_DFF_P_/QN | u_plane_path.u_recip.st02_remainder[1]$_DFF_P_/D
    +26.8 | u_plane_path.u_recip.st01_fraction[0]$_DFF_P_/QN | u_plane_path.u_recip.st02_remainder[19]$_DFF_P_/D
    +27.1 | u_input_stage.u_edge.g_eye[0].u_eye.g_multiplier[3].u_multiplier.sum[0]$_DFF_P_/QN | u_input_stage.u_edge.g_eye[0].u_eye.c1[32]$_DFF_P_/D
    +28.6 | u_plane_path.u_recip.st01_fraction[0]$_DFF_P_/QN | u_plane_path.u_recip.st02_remainder[24]$_DFF_P_/D
    +31.1 | u_input_stage.u_attribute.attributes0[249]$_DFF_P_/QN | u_input_stage.u_attribute.g_subtractor[7].u_subtractor.st1_smaller[4]$_DFF_P_/D
    +31.2 | u_input_stage.u_attribute.attributes0[249]$_DFF_P_/QN | u_input_stage.u_attribute.g_subtractor[7].u_subtractor.st1_smaller[2]$_DFF_P_/D
    +31.7 | u_input_stage.u_edge.g_eye[0].u_eye.g_multiplier[3].u_multiplier.sum[0]$_DFF_P_/QN | u_input_stage.u_edge.g_eye[0].u_eye.c1[30]$_DFF_P_/D
    +31.7 | u_input_stage.u_attribute.attributes0[249]$_DFF_P_/QN | u_input_stage.u_attribute.g_subtractor[7].u_subtractor.st1_smaller[3]$_DFF_P_/D
    +31.8 | u_plane_path.u_recip.st01_fraction[0]$_DFF_P_/QN | u_plane_path.u_recip.st02_remainder[30]$_DFF_P_/D
    +32.4 | u_plane_path.u_recip.st01_fraction[0]$_DFF_P_/QN | u_plane_path.u_recip.st02_remainder[21]$_DFF_P_/D

Three causes share them. The reciprocal's first division step (stage 1 into
2, six of the ten) forms three trial subtractions of a 34-bit remainder and
selects among them. It is the slowest rank (744.1 ps), and
``st01_fraction[0]`` drives all three trials. The edge multiplier's
carry-save pair into ``c1`` is the multi-operand sum of the coefficient
(two of the ten). The subtractor's first stage aligns the smaller operand by
a shift that the held beat ``attributes0`` starts (three of the ten). None
carries a hold buffer, and none starts or ends at a port. Release 1.1's
worst path (``rd1_req_valid``) is not among them.

Power
-----

``make handoff-reports`` wrote the budget by cause of the record run's power
check and its comparison with release 1.1 (runs/power_budget_11.tsv):

.. list-table:: Power by cause, in mW
   :header-rows: 1

   * - cause
     - release 1.1 (run 10)
     - release 1.2 (run 12)
   * - macros, clock pins
     - 19.97
     - 1.26
   * - macros, other pins and leakage
     - 1.02
     - 1.02
   * - clock tree, ungated
     - 4.30
     - 3.30
   * - clock gates and the tree below them
     - 0.27
     - 0.52
   * - registers, free-running
     - 9.16
     - 5.11
   * - registers, gated
     - 1.11
     - 1.66
   * - logic
     - 4.50
     - 4.21
   * - hold, repair and port buffers
     - 1.78
     - 1.64
   * - computed
     - 42.11
     - 18.71
   * - SRAM access estimate
     - 35.00
     - 35.00
   * - sign-off power
     - 77.11
     - 53.71

What we would try next: gate the FMA ranks (about 2.3 mW with their
operand selects) once a proof closes, perhaps stage by stage with the
operation's valid bit as the reciprocal does; hold the FMA lanes' operands
between jobs, which would also cut the logic's switching; move the read
ports' response registers behind the crossbar's gate if the port register
rule can be relaxed for outputs (0.66 mW); and take the SRAM's idle clock
power from a real memory's data before trusting the 18.7 mW saved there.

Layout
------

.. image:: run12_units.png

Cells by unit, macros outlined, no wiring. The static drop map of the record
run's power check is runs/run12_ir_drop.png (11.1 mV on the worst rail).

Not checked
-----------

The power, the drop and the bank timing rest on the SRAM's typical-only
model. The gate-level runs from random starts were repeated by hand on the
synthesized and final netlists of 9e9cd8b (48 starts each); the sign-off
command itself draws three.
