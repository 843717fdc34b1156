Fibrolite-TSU integration notes
===============================

Fibrolite-TSU is delivered as one routed ASAP7 macro, ``tsu``, that fills the
channel between the shader cluster to its north and the raster block to its
south. These notes give what the top needs to place, power, clock, reset,
constrain and test it. The port functions are in the interface document and
the design in the specification.

Outline and pins
----------------

The outline is 479.628 x 94.500 um (45,325 um2), fixed at the first RTL
freeze (commit 7cbc913) and kept for every release since, 1.3.1 included, and
for release 2.0. The long
edges face north and south. Seven fakeram7_64x256 macros stand in one row along the
north edge, from the west: shared banks 0 to 2, then the two banks of eye 0
and the two of eye 1. In the final layout the input stage with the edge and
attribute units fills the west end, the APB registers and region sets lie in
the band under the shared banks, and the plane path and the read ports take
the band under the eye banks (runs/handoff.rst has the picture).

.. list-table:: Signal pins (final layout of run 12, scripts/pin_summary.py)
   :header-rows: 1

   * - interface
     - edge
     - layer
     - pins
     - span along the edge (um)
     - least pitch (um)
   * - stream (``in_*``)
     - west
     - M4
     - 260
     - 5.8 to 85.7
     - 0.192
   * - descriptors (``desc_*``)
     - south
     - M5
     - 257
     - 85.1 to 415.5
     - 0.192
   * - read port 0 (``rd0_*``)
     - south
     - M5
     - 269
     - 295.7 to 411.9
     - 0.192
   * - read port 1 (``rd1_*``)
     - south
     - M5
     - 269
     - 271.5 to 410.2
     - 0.192
   * - ``clk``, ``rst_n``
     - south
     - M5
     - 2
     - 240.6 to 243.7
     - 3.072
   * - APB (``apb_*``)
     - north
     - M5
     - 81
     - 66.9 to 82.8
     - 0.192
   * - ``pclk``, ``presetn``
     - north
     - M5
     - 2
     - 66.5 to 66.7
     - 0.192
   * - scan (``scan_*``)
     - north
     - M5
     - 18
     - 1.0 to 66.3
     - 0.192

Positions run from the south-west corner, along x on the north and south
edges and along y on the west edge. The descriptor and read port pins
interleave under the banks.

Pins stand at least four routing tracks apart (0.192 um). Their order along
each edge was chosen by the pin placer from the block's own connectivity, so
the top takes it from the abstract LEF rather than assuming bit order. The
edges and layers are those of release 1.1, but most pins moved along their
edge in release 1.2 (1,039 of 1,158), because the netlist changed. The
stream pins sit on M4 on the west edge. Every other signal pin is on M5.

Compact derivative (release 2.1)
--------------------------------

Since release 2.1 the block comes in a second layout for a channel that is
shorter in both directions. Both layouts of release 2.2 are one netlist with
the same ports, functions, clocks, resets, scan chains by domain, port
budgets and descriptor flags; they differ in outline, placement and wiring
only.

.. list-table:: Which layout to take
   :header-rows: 1

   * - item
     - release 2.0's outline
     - compact
   * - outline
     - 479.628 x 94.500 um, 45,325 um2
     - 438.696 x 88.020 um, 38,614 um2
   * - build folder, views
     - build/final, build/views
     - build/compact/final, build/compact/views (``make VARIANT=compact
       views``)
   * - signed off by
     - signoff/tsu.toml at 0.943 ns and signoff/tsu_1200.toml at 0.833 ns
     - signoff/tsu_compact.toml at 0.833 ns
   * - final DEF sha256 (base of metal-only changes)
     - 3991d1f08ea7 (eco/base_layout.sha256)
     - 0b329b9156a6 (eco/base_layout_compact.sha256)
   * - clock arrival at SS / FF (clk)
     - 306 / 178 ps
     - 301 / 172 ps
   * - setup at SS, hold at SS / FF, 0.833 ns
     - +14.8 ps, +27.3 / +10.3 ps
     - +11.1 ps, +28.7 / +10.3 ps
   * - workload power, 0.833 ns (estimate)
     - 61.21 mW
     - 61.16 mW
   * - worst static drop (estimate)
     - 12.5 mV (1.98% of 0.63 V), in the macro row
     - 12.0 mV (1.90% of 0.63 V), in the band under the macros

Take the compact layout where the channel is under 479.6 um long or under
94.5 um high; take release 2.0's outline where the 1.06 GHz part's place is
reused.
The compact layout is signed off at 0.833 ns only; no sign-off run was made
on it at the requirements' 0.943 ns.

In release 2.0's outline every pin stands where release 2.0 has it (``make
check-pin-table``). In the compact layout the pins keep release 2.0's edges,
layers and order along each edge
(``make check-pin-order`` compares the two abstracts), so a top's bit order
and routing order carry over; their places move with the shorter edges.
Along the south edge each pin keeps its place relative to its bank or
channel. Read them from build/compact/views/tsu.lef.

.. list-table:: Signal pins of the compact layout (final DEF of run 21)
   :header-rows: 1

   * - interface
     - edge
     - layer
     - pins
     - span along the edge (um)
   * - stream (``in_*``)
     - west
     - M4
     - 260
     - 4.0 to 85.1
   * - descriptors (``desc_*``)
     - south
     - M5
     - 257
     - 85.1 to 379.4
   * - read port 0 (``rd0_*``)
     - south
     - M5
     - 269
     - 252.8 to 385.1
   * - read port 1 (``rd1_*``)
     - south
     - M5
     - 269
     - 230.0 to 386.3
   * - ``clk``, ``rst_n``
     - south
     - M5
     - 2
     - 215.4 to 223.3
   * - APB, ``pclk``, ``presetn``, scan
     - north
     - M5
     - 101
     - 1.0 to 82.8

The supply pins are M9 straps as in release 2.0, 20 for each net. The macro
row stands from 41.04 to 87.84 um, with the same banks in the same order
and orientations.

Supply
------

VDD and VSS come in on the M9 straps, which are the block's supply pins (1.6
um wide, 21.6 um apart for each net). The top connects its M9 or a higher
mesh to them. Below M9 the block has its own grid: M1 and M2 rails, M5 and M6
straps, M7 and M8. The block's own static drop was 11.1 mV on the worst rail in run 12 (1.58%
of the sign-off command's 0.70 V, 1.75% of the SS corner's 0.63 V), with the sign-off command's sources on the
block's M9 pin shapes and 5 mW added for each SRAM accessed every cycle (an
estimate). The 3% limit of the specification is shared between the levels,
so the top's own drop to the M9 pins must stay within the rest.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin
     - mean arrival at the registers, SS / FF (release 2.2 in release
       2.0's outline, run 21)
   * - ``clk``
     - 0.833 ns (1.2 GHz grade) or 0.943 ns
     - south edge, centre
     - 306 / 178 ps
   * - ``pclk``
     - 5 ns
     - north edge, west end
     - 277 / 165 ps

Release 2.0 is the 1.2 GHz grade of the same block, with the same outline,
pins and port budgets in picoseconds as release 1.3. Its constraints take
the ``clk`` period from ``PERIOD``. The one layout is signed off for both
grades: signoff/tsu_1200.toml at 0.833 ns with the grade's limits, and
signoff/tsu.toml at 0.943 ns with the requirements' limits, so a top at
either clock can take the same views. Release 1.2's arrivals were 343 / 194
ps on ``clk`` and 360 / 212 ps on ``pclk``.

The port budgets count from the mean clock arrival at the block's registers,
not from the pin. The Liberty views already contain the insertion delay in
their arcs. Clock uncertainty in the constraints is 28 ps for setup and 8 ps
for hold on ``clk``, 150 ps and 8 ps on ``pclk``. The two clocks are
asynchronous. The block's functional constraints bound every path between
them to one core period (``set_max_delay -ignore_clock_latency``) and make
hold between them false. The handshake bits pass two-flop synchronizers, but
the held set and the status words cross as data paths that rely on that
bound. A top that times the block flat must therefore carry the block's
max-delay and hold exceptions between ``clk`` and ``pclk``, which are in the
hand-off ``tsu_func.sdc``. With no exception the top would time those bits as
synchronous paths, and declaring the clocks asynchronous would drop the
bound.

Each SRAM's clock pin is driven by a clock gate inside the block, enabled
by that bank's chip enable, so the macro sees an edge only in the cycles in
which it is accessed. The gates hang on the register tree so that the macro
pins arrive ahead of their own address and data registers (on average 69 ps
at SS and 35 ps at FF ahead of the mean register arrival in run 12). Both
lie inside the block and change nothing at its pins.

Power
-----

In release 2.2's layout in release 2.0's outline the sign-off power check
gives 61.21 mW on the bench workload with ``clk`` at 0.833 ns and 54.29 mW
at 0.943 ns, at the TT corner with the clock tree in (run 21). At 0.833 ns,
39.62 mW of it is the grade's fixed estimate of 5.66 mW for each SRAM, and
the computed 21.59 mW splits as plane path 9.40, banks 4.08, input stage
3.95 and clock tree 3.89 mW (runs/handoff22.rst); the compact layout draws
61.16 mW. Release 2.0 drew 61.45 mW at 0.833 ns (run 17). Release 1.2 drew 53.7 mW at 1.06 GHz
and the TT corner (run 12), of which 35.0 mW is the specification's fixed
estimate of 5 mW for each SRAM and 18.7 mW is computed from Liberty power
(plane path 8.0, banks 3.7 with 0.9 of SRAM leakage, input stage 3.2, clock
tree 3.7 mW). Release 1.1 drew 77.1 mW. The macros' own share rests on the
fakeram7_64x256 Liberty, whose clock pin charges 1.345 pJ on every edge; a
real SRAM's power on an edge without an access is not known here, so the
top should budget the SRAMs from their own data.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous at the
pins. Each enters through a two-flop reset synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - ready again
   * - ``rst_n``
     - 26 ``clk`` cycles at power-up, 4 later
     - at most 28 cycles after the pin fell or 4 after it rose, whichever is
       later
   * - ``presetn``
     - 4 ``pclk`` cycles
     - at most 4 ``pclk`` cycles after the pin rises

At power-up ``clk`` must run while ``rst_n`` is held, and every output of the
block is undefined until the readies rise. Later either reset may be asserted
alone, in any order, and the other domain keeps running. While a domain is
in reset, none of its ports accepts a transfer. The rasterizer and the
interpolators must be reset together with the core (they share ``rst_n``),
because a core reset voids every descriptor sent before it and entries are
handed out again from the lowest number.

Descriptor timing
-----------------

From release 1.1 the descriptor register loads with the last results, so a
descriptor is valid one cycle earlier than in release 1.0. The plane latency
is 40 cycles (two lanes), and the eye-bank entry is written at the edge that
ends the descriptor's cycle. A read of that entry accepted in the
descriptor's cycle or later returns the new data, as before, and the bank
write is arbitrated in the cycle before the descriptor (the interface
document, Plane latency and Read ports). The descriptor ports keep their
330 ps output budget.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - budget outside the block, func mode
   * - stream (``in_*``)
     - west
     - 380 ps input delay, 380 ps output delay on ``in_ready``
   * - descriptors (``desc_*``)
     - south
     - 330 ps output delay
   * - read ports (``rd0_*``, ``rd1_*``)
     - south
     - 470 ps input and output delay
   * - APB (``apb_*``)
     - north
     - 2.5 ns input and output delay on ``pclk``

Budgets count from the mean clock arrival at the port registers, with
minimum delays of zero. The constraints drive every input with a
BUFx4_ASAP7_75t_R and load every output with 5 fF. In shift mode every port is
budgeted 4 ns of the 10 ns tester clocks.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
   * - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - 2,479 or 2,480 flops each
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 2,107 flops

The flops are SDFH, whose only output is QN, so each flop inverts its data.
Counted with the inverters that repair placed in the chains, chains 3 and 6
pass data through unchanged and the other six invert it (run 09's scan shift
simulation, which shifts every chain). The order and the polarities follow
each layout, so the tester takes them from the chain file that the clock
tree stage writes (build/cts/scan_chains.txt).
``scan_en`` high selects the scan inputs, and ``scan_mode`` high holds the
internal resets inactive, so that capture follows the chains and the reset
pins reach only their synchronizers. In functional use both must be tied low.
In shift mode both are high, and ``clk`` and ``pclk`` run at 10 ns from the
tester. Every macro's chip enable is held off while ``scan_en`` is high.

Layers
------

Signals use M2 to M7, and M1 only inside the cells. M8 and M9 carry the
power grid. The abstract blocks every layer over the block, M8 and M9
included, so the top routes around the block and reaches it only at its
pins. The supply pins also have short shapes on M1, M2, M6 and M8 at the die
edge, where the grid's rails and straps end. The top connects to the M9
straps alone.

Views
-----

``make views`` writes, one corner per session:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``tsu.gds``
   * - abstract
     - ``tsu.lef``
   * - timing models, SS and FF
     - ``tsu_ss.lib``, ``tsu_ff.lib``
   * - netlist
     - ``tsu.v``
   * - parasitics, SS and FF
     - ``tsu_ss.spef``, ``tsu_ff.spef``
   * - constraints, func and shift
     - ``tsu_func.sdc``, ``tsu_shift.sdc``

The GDS is written with zero dates in its library and cell records, so two
merges of the same DEF give the same file.

The Liberty models time every port from the clock pin with the block's own
tree inside the arcs, so the top must use propagated clocks. Their setup and
hold checks include the 5% on-chip variation of the block, but their
clock-to-output arcs do not, so the top must apply its own derate to the
block's arcs (about 28 ps on a 570 ps output at SS). Timing exceptions inside
the block that use -through or -to do not appear in the models.

The models are written with the same timing as sign-off. The router's own
timer treats two inputs of one gate that carry the same signal as switching
together, which makes late paths slower and early ones faster, and the
sign-off timer does not. The view sessions turn that off. Written with the
router's default, the models of run 07 asked 2.03 to 8.65 ps more than flat
timing on seven figures at SS and five at FF (the setup of
``rd1_req_valid`` and ``apb_paddr[8]`` to ``apb_paddr[11]``, the hold of
``apb_paddr[0]`` and ``apb_paddr[1]``).

``make view-check`` compares both models with flat timing of the routed
block, for every bit of every interface: setup and hold of each input,
late and early clock-to-output of each output, 2,304 figures at each
corner. On the layout of run 09 every figure agrees within the
specification's 2 ps (Fibrolite-TSU specification, Timing models):

.. list-table:: Largest difference, model minus flat, in ps (run 09)
   :header-rows: 1

   * - interface
     - ports
     - SS
     - FF
   * - stream (``in_*``)
     - 260
     - +0.49
     - +0.34
   * - descriptors (``desc_*``)
     - 257
     - +0.90
     - +0.55
   * - read port 0 (``rd0_*``)
     - 269
     - +0.48
     - -0.21
   * - read port 1 (``rd1_*``)
     - 269
     - +0.48
     - -0.21
   * - APB (``apb_*``)
     - 81
     - +0.96
     - +0.51
   * - scan (``scan_in``, ``scan_out``)
     - 16
     - +0.81
     - +0.50

The larger differences are on the safe side, where the model asks more
setup or hold, or gives a later late or an earlier early clock-to-output.
Where a model errs the other way, it does so by at most 0.34 ps at SS and
0.21 ps at FF. The scan ports are compared as the functional mode times
them. The models do not cover the shift mode, and the clocks, the resets,
``scan_en`` and ``scan_mode`` are not compared.

Spare cells
-----------

From release 1.3 the block carries 780 spare cells in 52 clusters of 15, so
that a later change of function can be made in the metal and via layers
alone. A cluster holds two each of ``INVx2``, ``BUFx4``, ``NAND2x1`` and
``NOR2x1``, one each of ``AOI21x1``, ``OAI21x1`` and ``XNOR2x1``, a
``TIELOx1``, a ``TIEHIx1`` and two ``SDFHx1`` scan flops, all regular VT
(specification, Spare cells). The layout picture of each run record marks
them in black.

.. list-table:: Where the clusters are (grid points; the cells lie within 5.3 um of them)
   :header-rows: 1

   * - row
     - y (um)
     - clusters
     - x (um)
   * - lower band
     - 11.4
     - c00 to c19
     - 12 to 468, every 24
   * - upper band below the macros
     - 34.1
     - c20 to c39
     - 12 to 468, every 24
   * - beside the macros
     - 74.9
     - c40 to c51
     - 12, 36, 60, 84 (west end), 108, 121.3, 204, 228, 302.9, 324, 420,
       442.1 (pin channels)

The flops of c06, c08 and c35, beside the APB registers, run on ``pclk``
and sit in scan chain 7. All other spare flops run on ``clk`` in chains 0
to 6. Every point of the standard-cell area lies within 25.2 um of a free
spare of each type (spare report, run 13). A spare gate's inputs are on its
cluster's tie-low net and its output is open, so spares draw only leakage,
and the flops' clock pins 0.13 mW in the workload.

Descriptor flags
----------------

From release 1.3.1 the descriptor marks each triangle's first and last
descriptor for the rasterizer: bit 220 (FIRST) and bit 219 (LAST), read
only with ``desc_valid`` (interface document, Edge descriptor). A triangle
with one descriptor has both, bits 255:221 stay zero, and after a core
reset the next descriptor has FIRST. Releases 1.3 and earlier drive both
bits low. Release 1.3.1 made them by a metal-only ECO, and from release 2.0
they are part of the RTL.

The next metal-only change
--------------------------

A later ECO on a release 2.2 base follows the specification's
Metal-only changes section. Its RTL, model and bench change goes into eco/
as a patch that make applies to a copy of the frozen sources, never into
rtl/, tb/ or tests/cases/bench/. Its logic goes into an edit script that
flow/tsu/eco_edit.tcl sources, which finds its signals from registers by
name and takes the nearest free spare of each type.

* It may change only V1 to V6 and M2 to M7, and may not add, remove, resize
  or move a cell, fill included. No repair or fill step runs.
* It starts only from a base whose final DEF has the sha256 of its release
  record (eco/base_layout.sha256, or eco/base_layout_compact.sha256 for the
  compact layout), rebuilt by ``make final`` at the build's thread count.
* It is signed off at both periods, by one configuration with the
  requirements' limits at 0.943 ns and one with the grade's limits at
  0.833 ns, each with the same [frozen] table and goals.
* ``make signoff`` builds the base and each ECO from a clean checkout. The
  ECO stage routes its own nets alone, with every other net held, and
  stops if the GDS differs from the base's on any other layer or if any
  other net's wiring moved.

Release 1.3.1 (commit e48cc07) shows a complete change of this kind, with
its patch, edit script and configuration.

On release 2.2's bases every spare is free: 780 in release 2.0's outline,
within 25.2 um of every point of the standard-cell area for each type, and
705 in the compact layout, within 25.3 um (run 21). Release 1.3.1 took five of them on the release 1.3 base, in
clusters c12 and c13.

Estimates
---------

The fakeram7_64x256 macro has a typical Liberty view only. Its arcs carry a
10% derate at every corner. Every figure that rests on it is an estimate:
the paths into and out of the banks, the read latency's timing, the power and
the static drop.

Open items
----------

Release 1.3 passes the sign-off command and every one of the project's own
checks (run 13). Setup at SS keeps +24.7 ps, inside the reciprocal's
division steps, and hold at FF +11.7 ps. Release 1.3.1 has the same
figures and passes every own check, but its own sign-off keeps one item
open (run 14): the frozen check counts the ECO's new V1 vias on cell pins
as M1 changes, while the GDS comparison finds the M1 mask unchanged. It is
listed in signoff/pending as a fault of the command, and release 1.3.1 is
not signed off.

Release 2.2 passes the sign-off command, release 2.0's outline at both
periods and the compact layout at 0.833 ns, and every one of each layout's
own checks (run 21), with no open item. Setup at SS keeps +14.8 ps at
0.833 ns in release 2.0's outline, in lane 0's FMA, and +11.1 ps in the
compact layout, in the reciprocal's division steps. Hold at FF is +10.3 ps
on a scan input in each, so the top should check hold across the block with
its own flat timing.

The timing models, the drop and the power rest on the SRAM's typical-only
view and are estimates.
