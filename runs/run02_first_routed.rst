Run 02: first routed layout and first whole sign-off
====================================================

The RTL of commit 5eaab27 (reciprocal and FMA rebalanced, edge unit
pipelined, core reset and reset synchronizer changed) taken from synthesis
through the clock tree, routing, a hold ECO and the GDS merge, then one
whole sign-off run (1 hour, 26 checks passed, gatesim and sdc failed).

Layout
------

.. list-table:: Flow figures at SS (setup) and SS/FF (hold), ps
   :header-rows: 1

   * - stage
     - setup WNS
     - hold SS
     - hold FF
     - overflow
     - router markers
     - cell area (um2)
     - utilization
   * - placement (ideal clocks)
     - -113.9
     - 
     - 
     - 0
     - 
     - 
     - 55%
   * - clock tree
     - +7.8
     - +17.7
     - +8.7
     - 
     - 
     - 15,784
     - 56.8%
   * - routed
     - +9.0
     - +24.9
     - +6.4
     - 0
     - 0
     - 15,993
     - 57.3%
   * - hold ECO (final)
     - +9.5
     - +26.1
     - +11.9
     - 
     - 0
     - 16,156
     - 57.6%

The whole chain from synthesis runs in about five minutes at eight
threads. The ECO adds 2,052 hold buffers because FF hold after routing was
6.4 ps, under the flow's 10 ps margin. The tree reaches 316 ps of mean
insertion at SS against the 300 ps target, with 23 ps of skew; the SRAM
clock pins arrive 27 to 34 ps early at SS but only 13 to 19 ps early at FF.

.. image:: run02_final.png

Sign-off
--------

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 48 s
  PASS  structure    6 of 6 items passed, 62 s
  PASS  placement    4 of 4 items passed, 76 s
  PASS  bench        14 of 14 items passed, 77 s
  PASS  design       14 of 14 items passed, 79 s
  PASS  grid         7 of 7 items passed, 87 s
  PASS  coverage     4 of 4 items passed, 148 s
  PASS  macros       7 of 7 items passed, 154 s
  PASS  crossings    6 of 6 items passed, 224 s
  PASS  equiv        6 of 6 items passed, 251 s
  PASS  mutants      2 of 2 items passed, 367 s
  PASS  electrical   13 of 13 items passed, 438 s
  PASS  parasitics   3 of 3 items passed, 439 s
  FAIL  gatesim      0 of 20 items passed, 440 s
  PASS  slack        36 of 36 items passed, 448 s
  PASS  corners      11 of 11 items passed, 450 s
  PASS  lvs          7 of 7 items passed, 483 s
  PASS  power        4 of 4 items passed, 711 s
  PASS  drc          3 of 3 items passed, 870 s
  PASS  routing      6 of 6 items passed, 927 s
  PASS  ir           2 of 2 items passed, 927 s
  PASS  rtl          7 of 7 items passed, 1194 s
  PASS  exceptions   3 of 3 items passed, 2005 s
  PASS  constrained  19 of 19 items passed, 2005 s
  PASS  clocks       16 of 16 items passed, 2005 s
  FAIL  sdc          13 of 21 items passed, 2006 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared

Figures of the run: setup slack +27.6 ps, hold slack +11.3 ps, power
80.6 mW on the workload, die 47,144 um2, 83,754 synthesized cells.

gatesim failed in every run at cycle 1 on read responses: from a random
power-up state the read pipeline drains whatever it holds during the reset,
and the bench judged outputs from the first cycle. The interface now says
that outputs are undefined until the power-up reset has ended, and the
bench waits for it. On its own after the fix, bench and gatesim passed 14
of 14 and 20 of 20.

sdc failed on ports that the specification's limits leave out (scan ports in
functional mode, every port in shift mode, the drivers of clocks and
resets). The sign-off configuration now gives them entries; an early run on
the same layout then passed sdc 21 of 21.

Project's own checks on this layout
-----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, every chain (final netlist)
     - 8 of 8 chains pass; 2,663 flops on the longest clk chain
   * - SLVT share (final netlist, fill and taps left out)
     - 11.6%, pass
   * - broadcast fanout (routed, extracted)
     - at most 17 loads, pass; worst slack through a broadcast register
       +125 ps
   * - stage balance (routed, extracted)
     - fail: the reciprocal's last stage and the context, broadcast, select
       and descriptor registers lie 311 to 483 ps below the slowest stage
       (769 ps)

The reciprocal's last stage became thin when quotient bits were moved out of
it to fix run 01's worst path. The other four groups are registers loaded
from stable sources around the pipeline. They stay listed as open.
