Run 07: make signoff from a clean checkout, and the release run of release 1.0
==============================================================================

A fresh clone of commit 9e4e1a8, inside the project's parent folder so that
the lock is compared, built the layout with ``make final views THREADS=8``
in an empty build folder. The clone then moved to commit 24b5718, which
added only the record of run 06b and run records, and ran ``make signoff
THREADS=8``: the stamps found every stage up to date, so it ran the sign-off
command and the project's own checks on that layout. The final DEF and
netlist are byte-identical to those of run 06, which the same RTL and flow
built in another clean checkout.

.. image:: run07_units.png

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 394 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run 06's (the bench's wall time aside): setup +17.5 ps at
SS, hold +27.9 ps at SS and +11.9 ps at FF, 76.9 mW, 16.7 mV of drop, 28 of
30 and 20 of 20 mutants, 100% of lines and branches. The ten worst setup
paths are those of run 06, in the FMA's stage 2 and the reciprocal's radix-4
steps.

Own checks
----------

Scan shift passed on all eight chains (8 of 8), the four-state reset check
passed (16 of 16), the fanout report passed (521 registers in 388 signals,
18 loads at most on a net), the SLVT share is 13.5% and the floorplan check
passed. The stage report failed as in run 06, so ``make signoff`` ended with
an error:

::

    broadcast        526.5     231.7     192  u_plane_path.u_plane_context.bc_offset[9]$_DFF_P_/D  THIN
    descriptor       364.2     393.9     259  u_plane_path.u_write_stage.desc_data[116]$_DFF_P_/D  THIN
    slowest stage 758.2 ps, limit 188.6 ps below it
    STAGE BALANCE FAIL
    own check layout-reports failed

Release run
-----------

``signoff run signoff/tsu.toml --release`` ran on the same checkout and
layout right after, with the release bars applied:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 767 s
    PASS  sdc          21 of 21 items passed, 1484 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the sign-off above. The command's verdict covers
its own checks only. The project's stage balance and model check miss, as
signoff/pending says, so release 1.0 goes out not signed off.

Hand-off
--------

The views, the model check and the hand-off reports of this layout are in
runs/handoff.rst. The model check ran on its own, before ``make signoff``;
it has since joined the own checks that ``make signoff`` runs. The model check found two SS figures outside its 5 ps, so
it stands in signoff/pending with the stage balance.
