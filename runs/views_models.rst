Timing models of the run-07 layout: joint inputs and the full model check
=========================================================================

The model check of run 07 compared one bit of each bus, 34 figures at each
corner, and two of them missed at SS by more than its 5 ps:

::

    read1       rd1_req_valid    setup                   109.2  102.7  +6.5        MISS
    apb         apb_paddr[0]     hold                    -62.5  -71.1  +8.6        MISS

We worked on copies of the run-07 layout (final DEF sha256 902a9bcefb8f,
its database, netlist and views) in a build folder of our own, so that no
stage was redone. The views were written again at 3 threads, first by the
steps of the views recipe run by hand and then by the recipe itself, with
``make -o build/final/tsu.gds -o build/views/inputs.sha256 -W
build/views/inputs.sha256 build/views/views.sha256 THREADS=3``. Both gave
the same files. The check ran as ``make -o build/views/views.sha256
view-check THREADS=3``, and the figures below are from its last run, at
commit 667b844. The figures of the run-07 models come from the model side
of the check, run by hand on the same flat tables.

Cause
-----

We read the worst paths of both ports in OpenROAD, which runs the flat side
of the check and the sign-off timing, and in the router, which writes the
models, on the same layout and SPEF. Each edge was reported on its own with
``-fields {slew cap input}``. The models' values are exactly the router's
own worst paths, so the model writer keeps the worst path as timed. The two
timers disagree on a few gates.

The late fall of ``rd1_req_valid`` ends on ``u_banks.u_port1.head_bank[0]``
in both timers, with the same clock arrival (228.1 ps) and setup time
(17.2 ps). Every stage agrees within 0.1 ps but one AO33x2:

::

    OpenROAD  40.80    1.12  184.84 v _120450_/B1 (AO33x2_ASAP7_75t_L)
              20.82   52.14  236.98 v _120450_/Y (AO33x2_ASAP7_75t_L)
    router    40.80    1.12  184.81 v _120450_/B1 (AO33x2_ASAP7_75t_L)
              20.82   58.61  243.42 v _120450_/Y (AO33x2_ASAP7_75t_L)

The router's delay calculation for that arc takes the table value of
49.66 ps and adds 6.16 ps because two inputs of the gate switch together,
which with the 5% late derate makes 58.61 ps (the excerpt is in the tool
layer's README, tools/). The router by default times the inputs of a gate
that carry one signal as switching together, slower on late paths and
faster on early ones, and it finds 15,692 such drivers in this layout.
For the early rise of ``apb_paddr[0]`` the same effect brings the path to
``apb_prdata[0]`` in at 309.4 ps, against 323.7 ps in OpenROAD, which makes it
the router's worst hold path (-62.5 ps) in place of OpenROAD's path to
``apb_prdata[1]`` (-71.1 ps).

The other candidates were ruled out on the same reports:

- The slew indices. Both sides time the data port and the clock port at
  0 ps slew (no driving cell), and the model figure is the first table
  entry (109.17 ps, -62.49 ps), so no interpolation enters.
- Rise and fall merged. The arcs keep separate tables, and the other edge
  of each arc agrees with flat timing (``rd1_req_valid`` rise setup 79.3
  against 79.0 ps, ``apb_paddr[0]`` fall hold -121.5 against -121.6 ps).
- Clock gates and many endpoints. ``rd1_req_valid`` reaches 23 register
  inputs and no clock gate. ``apb_paddr[0]`` reaches 75 ends, 41 of them
  clock gate enables, but its worst hold ends on plain registers in both
  timers.
- The clock latency. The capture clock arrival of each worst path is the
  same in both timers within 0.1 ps.
- The worst of several paths. The model's value is the router's worst path
  itself.

With that joint timing turned off, the router's session gives 313.63 ps on
the first path and 63.23 ps of hold slack on the second, against 313.65 ps
and 63.14 ps in OpenROAD.

Fix
---

The view sessions now source a file of router settings before any timing,
and that file turns joint inputs off, so the models are written with the
timing that sign-off uses. The LEF, netlist, SPEF and both mode constraints
of run 07 come out byte for byte as before. In the SS model the first
entries of 98 tables move, all toward flat timing, by up to 8.74 ps.

The check now compares every port bit of the stream, descriptor, read, APB
and scan interfaces (1,152 ports, 2,304 figures a corner), writes a summary
by interface and a second file with every figure, and fails on a missing
figure, an unread line or a port that it cannot time. Its tolerance is now
the specification's 2 ps (Fibrolite-TSU specification, Timing models).

Figures
-------

Both rows of each corner use the same flat timing of the run-07 layout.

.. list-table:: Full check at 2 ps, model minus flat
   :header-rows: 1

   * - corner
     - models
     - figures outside 2 ps
     - largest difference (ps)
   * - SS
     - run 07 as written
     - 7
     - +8.65 (``apb_paddr[0]`` and ``apb_paddr[1]`` hold)
   * - SS
     - rewritten
     - 0
     - +1.37 (``apb_paddr[5]`` setup)
   * - FF
     - run 07 as written
     - 5
     - +3.64 (``rd1_req_valid`` setup)
   * - FF
     - rewritten
     - 0
     - +0.60 (``apb_prdata[20]`` late clock-to-output)

The seven SS misses of the old models are the setup of ``rd1_req_valid``
(+6.45 ps) and of ``apb_paddr[8]`` to ``apb_paddr[11]`` (+4.03 or +4.04 ps)
and the hold of ``apb_paddr[0]`` and ``apb_paddr[1]`` (+8.65 ps each). At FF
the same five setups miss by 2.03 to 3.64 ps. With the rewritten models, 557
figures at SS and 763 at FF lie on the unsafe side, by at most 0.42 and
0.16 ps.

The summary of the rewritten models at SS:

::

    ==========  =====  =======  ================  =======================================  ======
    interface   ports  figures  worst difference  at                                       result
    ==========  =====  =======  ================  =======================================  ======
    stream      260    520      +0.60             in_ready clock to output, late           ok
    descriptor  257    514      +1.01             desc_data[53] clock to output, late      ok
    read0       269    538      +0.40             rd0_rsp_data[177] clock to output, late  ok
    read1       269    538      +0.39             rd1_rsp_data[51] clock to output, late   ok
    apb         81     162      +1.37             apb_paddr[5] setup                       ok
    scan        16     32       +0.68             scan_out[1] clock to output, late        ok
    ==========  =====  =======  ================  =======================================  ======

The check on bad inputs
-----------------------

Each of these was run on the SS figures and ended with exit status 1:

- The SS model with one arc edited (the first rise setup entry of
  ``in_data[17]``, -54.03 made -49.03 ps): ``1 of 2304 figures outside 2 ps
  or missing``, the stream interface ``1 MISS`` at +4.91 ps.
- A flat table whose hold of ``in_data[40]`` reads ``n/a``: ``line 380 does
  not read as a port`` and ``in_data[40] has no flat figure``.
- A flat table without the row of ``rd0_rsp_data[200]``: ``rd0_rsp_data[200]
  has no flat figure``.
- The first flat run, before the supply pins were named as left out:
  ``VDD belongs to no interface`` and ``VSS belongs to no interface``.

Not run
-------

The sign-off command was not run. Its help pages were read, and
``signoff validate`` was run once on the pending list, which it does not
read as a configuration, so it ran no check. ``make views`` ran only with
its stamps held by ``-o``, because in this build folder they would have
rebuilt the layout from synthesis, and at 3 threads instead of the
Makefile's 4. No layout was built. The layout flow itself still times joint
inputs as the router's default does, and how much that changes repair
inside the block was not looked at. The flat side of the check reads the
SPEF that the views sessions extract, not the sign-off command's own
extraction. The models cover the functional mode only, so the scan ports in
shift mode are not compared, nor are the clocks, the resets, ``scan_en``
and ``scan_mode``. Why the remaining SS differences reach 1.0 ps on some
clock-to-output figures and 1.4 ps on one setup was not traced.
