Descriptor flags ECO
====================

Release 1.3.1 sets two flags of the edge descriptor that release 1.3 ties
low: desc_data[219] (LAST, the job's desc_last) and desc_data[220] (FIRST,
set after a pipeline clear and replaced by desc_last at each descriptor
load). It is a metal-only ECO on the spare cells of release 1.3, so no cell
is added, moved, resized or removed and only the wiring of the changed nets
is new. This record covers the layout side: the stage ``make eco-flags``, a
trial on the release 1.2 layout, and the mapping on the base with spares.

The stage
---------

The first stamped stage (build/eco_flags/layout) reads the base's final DEF
only after its sha256 matches the recorded one (``ECO_BASE_SHA256``,
eco/base_layout.sha256 by default). It applies the edit script
(``ECO_EDIT``), stops on any added, removed, moved or resized cell, and
lists every net whose pins changed, tie nets that lose a load included.
Those nets lose their wires. A second session, read from the edited DEF,
makes every other signal net special with its wires as special wires, so
that the router neither routes nor moves them, and routes the listed nets on
M2 to M7 with four threads. Their wiring is then spliced into the edited
DEF, and every other line of it stays as written.

The second stage (build/eco_flags/final) checks the router's rules, the
antennas of the ECO's nets and that every via from M1 on them lies inside an
M1 pin of its own net, times the layout on extracted wires, merges the
GDS as the final stage of the flow does, and compares it layer by layer with
the base's GDS. Only V1 to V6 and M2 to M7 may differ. A last comparison
checks every net's pins and wiring in the DEF against the base and fails on
any net outside the ECO. The GDS gets its name only after all of these
pass, and eco_net_count.txt holds the number of the ECO's nets.

Mapping
-------

The edit script finds its signals from registers by name. desc_last is
``seq_job_last[2]`` (its QN is the complement). The D of ``desc_valid``
already carries ``load = desc_load & ~clear``. The pipeline clear is the
buffer tree whose root is driven from the core reset's registers and which
feeds the AND gate ahead of ``desc_valid``, and every net of that tree with
the clear's polarity can be tapped. With ``first_n`` on the QN of the spare
flop that holds first_pending,

::

    next = clear | (load & last) | (~load & first)
         = OAI21(load, first_n, AOI21(load, last, clear))

Each gate is given the mean place of the pins it connects and then takes the
nearest free spare of its kind. A spare flop must be on the ungated core
clock. Spares are found by the kind in their names, so other sizes serve as
well; the base's gates are the x1 sizes (AOI21x1, OAI21x1, NAND2x1, NOR2x1,
XNOR2x1, BUFx4) with INVx2. On the base with spares the script chose:

.. list-table::
   :header-rows: 1

   * - gate
     - function
     - spare
     - from its place
   * - LAST inverter
     - ``desc_data[219].D = ~seq_job_last[2].QN``
     - spare_c12_inv_1
     - 17.7 um
   * - AOI21
     - ``~(load & last | clear)``
     - spare_c13_aoi21_0
     - 11.7 um
   * - OAI21
     - next of first_pending
     - spare_c13_oai21_0
     - 12.7 um
   * - flop
     - first_pending
     - spare_c13_flop_1
     - 12.9 um
   * - FIRST inverter
     - ``desc_data[220].D = ~first_n``
     - spare_c13_inv_0
     - 21.5 um

The clear is tapped from net8432, a pin of which lies 7.9 um from the AOI21.
Clusters c12 and c13 lie at x = 300 and 324 um, between the sequencer
register (x = 246 um) and the descriptor registers (x = 343 um), so no net
is longer than about 100 um and no spare buffer was needed.

Runs
----

Both runs were made at commit 9355232 with ``make eco-flags`` on four
pinned cores. The trial ran on the release 1.2 layout, which has no spares,
with the trial edit (``ECO_EDIT=scripts/eco_trial_edit.tcl``, which moves
the D of ``desc_data[219]`` from its tie to ``seq_job_last[2]``'s QN, the
wrong polarity on purpose) and ``FLOW_BUILD=build/eco_trial12``. The mapping
ran on the base with spares in build/base13 (final DEF sha256
01f7f1e12192…), with that hash in a file of the build folder. Timing
is the flow's own (extracted wires, 5% OCV), not the sign-off command's.

.. list-table::
   :header-rows: 1

   * - figure
     - trial on release 1.2
     - mapping on the base with spares
   * - nets rerouted (the ECO's own)
     - 2
     - 12
   * - nets held as special nets
     - 99,157
     - 99,578
   * - routing session, wall time
     - 10 s (99 um of wire, 26 vias)
     - 9 s (362 um of wire, 264 vias)
   * - router markers after routing, and on the whole spliced layout
     - 0 and 0
     - 0 and 0
   * - antenna violations on the ECO's nets
     - 0
     - 0
   * - vias from M1 on the ECO's nets, outside their pins
     - 2, 0
     - 53, 0
   * - GDS layers that differ from the base
     - M2 to M6, V1 to V5
     - M2 to M7, V1 to V6
   * - other nets whose pins or wiring differ in the DEF
     - 0 of 99,157
     - 0 of 99,578
   * - make eco-flags, wall time
     - 6 min 18 s
     - 5 min 46 s (layout 18 s, GDS comparison about 5 min)

The mapping's nets (slack in ps; a dash is a net that starts no timed path,
such as a tie net):

.. list-table::
   :header-rows: 1

   * - net
     - setup SS before
     - setup SS after
     - hold FF before
     - hold FF after
   * - _019221_ (``seq_job_last[2]`` QN)
     - 697.7
     - 521.5
     - 23.5
     - 53.5
   * - _067496_ (load, ``desc_valid`` D)
     - 218.2
     - 187.5
     - 51.7
     - 57.9
   * - net8432 (clear)
     - 174.0
     - 178.3
     - 174.8
     - 163.9
   * - spare_c13_flop_1_qn (first_n)
     - 811.8
     - 676.1
     - 19.3
     - 34.3
   * - eco_desc_last
     - new
     - 521.5
     - new
     - 89.8
   * - eco_first_set_n
     - new
     - 187.5
     - new
     - 72.8
   * - eco_first_next
     - new
     - 187.5
     - new
     - 48.8
   * - eco_first_pending
     - new
     - 676.1
     - new
     - 54.1
   * - net10518, net10524 (ties of bits 219 and 220), spare_c12_zero,
       spare_c13_zero
     - \-
     - \-
     - \-
     - \-

Hold at SS is 86.6 ps or more on these nets and setup at FF 505.4 ps or
more (eco_paths.txt in the final folder). The layout's own figures did not
move:

.. list-table::
   :header-rows: 1

   * - figure
     - base with spares
     - after the ECO
   * - setup WNS at SS
     - +15.6 ps
     - +15.6 ps
   * - hold WNS at SS
     - +29.0 ps
     - +29.0 ps
   * - hold WNS at FF
     - +11.9 ps
     - +11.9 ps
   * - instances
     - 256,349
     - 256,349

The base's figures come from the same two sessions (eco_final.tcl and
eco_timing.tcl) run by hand on a copy of its DEF. At commit 1338a2f, after a
comment of the mapping script changed, the first stage ran again in 17 s and
wrote the same DEF byte for byte, so the second stage's stamp still held.

Checks on bad inputs
--------------------

``make eco-flags-faults`` at commit 9355232, on the mapping's results,
printed (excerpt)::

    eco: sha256 recorded 01f7f1e12192152d6724ea9eb097f8dd8678b8d194952759a67a68bcec3c42fa
    eco: sha256 of base  c5cbb03f7a62d771651ac0e8b513e652709193b45af7fa6987377b8eea5edbd5
    eco faults: PASS, the hash check stops the stage on a changed base DEF
    eco final: VIA12 of _019221_ at 298.269 11.457 um is not inside an M1 pin of its net
    eco faults: PASS, the V1 landing check fails on a VIA12 moved off its pin
    def_wiring_compare: NETS _000001_: wiring differ, NOT AN ECO NET
    eco faults: PASS, the wiring comparison fails on a moved net outside the ECO
    gds_compare: M1         (19/0) differs: 1 polygons, 0.0010 um2, 0 texts, NOT ALLOWED
    eco faults: PASS, the GDS comparison fails on an added M1 shape
    4 passed, 0 failed

Equivalence
-----------

The RTL side of release 1.3.1 is not on this branch, so we checked against
a local copy of the RTL in which ``tsu_write_stage`` has first_pending (set
by ``rst``, loaded with desc_last on ``desc_load``) and loads
``{35'd0, first_pending, desc_last, ...}`` into desc_data. With scan_en held
low and scan_out left out:

.. list-table::
   :header-rows: 1

   * - golden
     - candidate
     - checker
     - result
   * - unpatched RTL
     - base netlist (build/base13)
     - equivalence checker
     - EQUIVALENT
   * - patched copy
     - its synthesis (4 threads)
     - equivalence checker
     - EQUIVALENT
   * - synthesis of the patched copy
     - ECO netlist
     - sign-off command, ``--only equiv``
     - PASS: 808 of 808 outputs, 19,545 of 19,545 next states, clocks,
       resets and 1,855 macro inputs proved
   * - patched copy
     - ECO netlist
     - equivalence checker
     - INCONCLUSIVE (exit 2) four times: hints from release 1.2's synthesis
       or from the patched copy's, resets named, spare flop renamed

The sign-off command's list of points it did not prove (points.txt in its
equiv folder) is empty, so the spare flop holds first_pending as the
synthesized register does.

What failed or went unchecked
-----------------------------

- The ECO's sign-off configuration is not on this branch. We ran the
  sign-off command's frozen check alone (``--only frozen``) on the
  mapping's results above, with a scratch configuration that names the base's DEF
  as start, keeps ports, clock_tree, placement, base_layers, pins,
  pin_order and outline, and freezes M1, V7, M8, V8 and M9. Every kept item
  passed and the figures were cells_added, cells_removed, cells_resized and
  cells_moved 0 and nets_rerouted 12, but layer/M1 failed::

      fail layer/M1: 12 changes: _019221_ (VIA12 new at 247.185 0.891), _067496_ (VIA12 new at 248.589 0.927), ...

  The check counts each added or moved VIA12 as a change of M1, although
  the GDS layer M1 is unchanged and all 53 of these vias lie inside M1 pins
  of their own nets. Every rewired pin on M1 needs such a via, so no spare
  ECO can pass with M1 in the frozen layers as the check reads them now.
  The configuration has to settle this (a pending row that starts with
  ``tool:``, with the GDS comparison and the landing check standing in, or
  M1 left out of the frozen layers).
- The equivalence checker alone gave no answer on the ECO's netlist
  against the RTL (see Equivalence), so the proof rests on the synthesis
  of a local copy of the RTL, which no stage of the project builds yet.
- Not run on the ECO: the benches on its netlist, the scan shift
  simulation (the spare flop stays in its chain, with two more loads on
  its QN), and the sign-off command's routing, antenna, DRC, LVS, slack and
  structure checks. The two tie cells of bits 219 and 220 stay and now
  drive nothing.
- The stage reads the base's final DEF, which is the file whose hash it
  checks. The base's database is not read.
- Nothing inserts spare buffers yet. On this base no net of the ECO is
  longer than about 100 um and every path keeps over 170 ps of setup
  slack; a base that puts the spares far away fails the stage's timing
  check rather than getting buffers.
- The clear is found by a rule that expects an AND gate ahead of
  ``desc_valid``'s D; any other gate stops the mapping.
- The GDS comparison takes about five minutes of the stage's six.
- The recipe lines that merge the GDS repeat those of the flow's final
  stage, because the flow's makefile is frozen with the base.
