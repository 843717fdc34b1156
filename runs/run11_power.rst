Run 11: workload power recovered at its causes
==============================================

Release 1.1 drew 77.1 mW in the sign-off power check (run 10): 35.0 mW is the
command's fixed estimate of the SRAM accesses, and 42.1 mW is computed from
Liberty power and the bench workload's activity on the final netlist. We
broke the 42.1 mW down by cause with ``scripts/power_budget.py`` (the
specification's Power section) before changing anything. Two causes stood
out: the seven macros' clock pins (20.0 mW, every edge charged whether the
macro is enabled or not) and the 6,427 registers on the free clock (9.2 mW),
most of whose data changes in a few percent of cycles. Each change below was
judged on a routed layout with the sign-off command's power check on the same
workload (``signoff run --only`` with its own ``--out``).

Measures
--------

**Macro clock gates** (commit fbcad13). Each macro's clock now runs through
a clock gate enabled by the bank's registered chip enable. The first layout
left the gate (ICGx1) 30 to 50 um from the macro pin, where the pin's 25 fF
gave it 200 ps of delay and 460 ps of slew at SS, and the macros came out
50 to 84 ps behind their registers at SS instead of ahead of them:

::

    bank                       ss ps    ff ps
    u_banks.u_bank0.u_macro     51.4      1.4
    u_banks.u_bank6.u_macro     83.6     25.3

The clock stage now swaps each gate for an ICGx8DC and sets it beside the
macro pin, where it drives the pin in 40 ps at SS with a 35 ps slew, and the
tap search brings every macro 25 to 31 ps ahead at FF again (bank 0 10.6 ps
in this layout, every bank 29 to 32 ps in the layout of run 12). The macro
clock pins fell from 19.97 to 1.26 mW.

**Hold buffers off the port paths** (commit 5bbe4a0). Of release 1.1's 2,952
hold buffers, 1,885 sit on functional register paths, 560 on SRAM inputs,
456 on port and other paths and 51 on scan shift paths
(``scripts/hold_buffer_report.tcl``). The worst setup path of release 1.1,
``rd1_req_valid`` into the read port's skid register at +8.0 ps, carried
four of them at the register's D pin: the request data's short path needs
them, and the valid's path through the mux select paid for them. The three
hold repairs now keep 40 ps of setup slack at each pin that they pad, so the
buffers go on the data inputs' own branches. On the flow's timer with
extracted wires:

.. list-table::
   :header-rows: 1

   * - figure
     - setup margin 0
     - setup margin 40 ps
   * - ``rd1_req_valid``, worst setup
     - +17.7 ps
     - +64.2 ps
   * - ``rd0_req_valid``, worst setup
     - +49.8 ps
     - +62.6 ps
   * - ``in_valid``, worst setup
     - +61.2 ps
     - +75.6 ps
   * - paths within 60 ps of failing with a hold buffer
     - 10
     - 0
   * - hold buffers
     - 2,683
     - 2,630
   * - hold at SS / FF (flow)
     - +31.0 / +12.5 ps
     - +28.8 / +10.7 ps

**Rank gates** (commits c7c6687 and 9e9cd8b). The reciprocal's twelve ranks load behind a
gate each, opened by a valid bit that runs beside the determinant. The edge
multipliers' operand and carry-save ranks and the subtractors' two ranks
load only for data that a register reads. Both are proved (Mutant proofs,
Reciprocal rank gates and Rank gates of the input stage). The free-running
registers fell from 6,427 to 3,385 and the ungated clock tree with them.

Figures
-------

.. list-table:: Sign-off figures of each layout (power check on the bench workload)
   :header-rows: 1

   * - layout
     - power (mW)
     - computed (mW)
     - setup SS (ps)
     - hold SS / FF (ps)
     - run
   * - release 1.1
     - 77.1
     - 42.1
     - +8.0
     - +30.2 / +12.0
     - run 10, whole
   * - macro clock gates
     - 58.4
     - 23.4
     - +14.2
     - +30.6 / +12.2
     - ``--only power,ir,slack,clocks``
   * - and hold repair with a setup margin
     - 58.4
     - 23.4
     - +13.9
     - +28.7 / +10.5
     - whole run, record failed on power alone
   * - and rank gates
     - 53.6
     - 18.6
     - +26.6
     - +30.4 / +12.2
     - ``--only power,slack,clocks``
   * - and the group select cleared in reset
     - 53.7
     - 18.7
     - +24.5
     - +28.5 / +11.0
     - ``--only gatesim,power,slack``

.. list-table:: Power by cause, in mW (scripts/power_budget.py)
   :header-rows: 1

   * - cause
     - release 1.1
     - macro gates
     - and rank gates
   * - macros, clock pins
     - 19.97
     - 1.26
     - 1.26
   * - macros, other pins and leakage
     - 1.02
     - 1.02
     - 1.02
   * - clock tree, ungated
     - 4.30
     - 4.15
     - 3.18
   * - clock gates and the tree below them
     - 0.27
     - 0.29
     - 0.49
   * - registers, free-running
     - 9.16
     - 9.18
     - 5.12
   * - registers, gated
     - 1.11
     - 1.12
     - 1.65
   * - logic
     - 4.50
     - 4.48
     - 4.15
   * - hold, repair and port buffers
     - 1.78
     - 1.89
     - 1.77
   * - computed
     - 42.11
     - 23.40
     - 18.63

A fault found at the whole sign-off
-----------------------------------

The first whole sign-off of the rank-gated layout (commit c7c6687) failed
the gate-level simulation of the final netlist from one of its three random
start states, in every bench run:

::

    fail final/test=workload: fails from seed1: BENCH FAIL, after: ERROR workload cycle 595:
    triangle 0 descriptor 1: got 0000000000000a18e1e192014f7faac63e8dadbfed1002c8627a308bfd2200fc,
    expected 0000000004000a0039bcf6014f7faafffff091ffed1002cfff184f3bfd2200fc

The first triangle after reset was wrong and every later one right. Layouts
with only the reciprocal's gates passed 40 of 40 random starts and one with
only the input stage's gates failed 2 of 40 (5 of 40 on its synthesized
netlist), so the input stage was at fault. Its proof had started from an
all-zero state. Started from any state, with reset held, it failed at step
11: the edge eye's group select (``group_pick``) has six copies, and only
copy 0 holds its gate open, so a copy could keep its power-up value through
reset while copy 0 powered up at zero (one start in eight). Its stale bits
then reached the first triangle's multiplier operands. The gate now also
opens in reset, and the proof starts from any state with reset applied
first. It passes on the fixed RTL and fails on commit c7c6687. The RTL's
own random-start simulation passed 100 of 100 starts both with and without
the fix, so it is no test for this fault.

A layout with the input stage's gates taken out instead drew 57.1 mW and
passed the whole sign-off. It was kept only as the fallback.

Tries that were not kept
------------------------

Two trial layouts ran ``repair_timing -recover_power 100`` after the hold
repair on global routes, with setup margins of 30 and 5 ps, to size down
cells with slack to spare. The router changed no cell in either (cell area
14,720.1 um2 before, 14,720.6 and 14,720.8 um2 after), so the step was taken
out again.

A clock gate for each FMA rank, loading in the cycle an operation enters and
the one after, passed the FMA and plane unit benches. Its proof did not
close (induction failed at depth 1 and ran out of time at depth 2), and a
gate without a proof is not kept, so the FMA ranks stay on the free clock.

Not checked
-----------

The trials between run 10 and the layout of run 12 ran only the checks
named in the table, except the second, which ran the whole sign-off. No
layout picture was kept for the trial layouts, whose DEF was rebuilt in the
same folder. The saving at the macros rests on the fakeram7_64x256 Liberty
alone. A real SRAM's power on an edge without an access is not known here.
