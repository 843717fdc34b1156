Fibrolite-TSU specification
===========================

Fibrolite-TSU is the triangle setup unit of one raster pipe of a mobile
headset GPU. It takes every triangle once for both eyes, forms exact integer
edge equations and a determinant per eye, finds which of the eye's nine
foveation regions the triangle touches, and derives FP32 planes for z, 1/w and
two perspective weights, first per eye and then per region. Each covered
eye-region writes one entry of its eye's bank and sends one 256-bit edge
descriptor to the rasterizer in the same cycle. The triangle's shared
attribute bases and deltas go once into the shared bank, and the
interpolators read all banks through a two-port crossbar. The GPU has two
copies, one per raster pipe.

The block is one flat ASAP7 macro with about 52,000 cells and seven
fakeram7_64x256 macros, signed off at 1.06 GHz at SS (0.63 V, 100 C) up to
release 1.3. Release 2.0 closes the same block for 1.2 GHz (Speed grade
1.2 GHz), and its layout is built with ``clk`` at 0.833 ns. What
is seen at the ports and registers is specified in the interface document
(Fibrolite-TSU interface). This document covers how the block is built.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - input stage
     - ``tsu_input_stage``
     - port registers of the stream, beat assembly and framing, frame
       tokens, the acceptance of the last beat, the allocator
   * - allocator
     - ``tsu_allocator``
     - allocated bits of 64 shared tags and of 64 entries per eye, a count
       per tag, reservations, releases and the error count
   * - edge unit
     - ``tsu_edge_unit``
     - edge equations, determinants, bounding boxes and exact coverage of
       both eyes, finished before the last beat is accepted
   * - attribute unit
     - ``tsu_attribute_unit``
     - eight pipelined FP32 subtractors: the eye deltas of z and 1/w and the
       16 shared deltas, and the shared write data
   * - reciprocal unit
     - ``tsu_recip``
     - the correctly rounded reciprocal of the exact 35-bit determinant
   * - plane path
     - ``tsu_plane_path``
     - the sequencer, the triangle and eye contexts, two FMA lanes (three as
       a build option) and the write and descriptor stage
   * - FMA lane
     - ``tsu_plane_lane``, ``tsu_fma``
     - operand selection, one pipelined FP32 FMA, the result register
   * - banks
     - ``tsu_banks``, ``tsu_sram``
     - the seven macros with their address and data registers, bank
       arbitration, the read crossbar and the response pipeline
   * - register sets
     - ``tsu_region_sets``
     - the core side of the region registers: two active sets, the commit
       handshake, the in-flight counts and the status crossing
   * - APB registers
     - ``tsu_apb_regs``
     - APB slave, shadow registers, the held copy and the commit request
   * - wrappers
     - ``tsu_clock_gate``, ``tsu_sync``, ``tsu_reset_sync``, ``tsu_sram``
     - ICG with SE on ``scan_en``, two-flop synchronizer, reset
       synchronizer held off in scan mode, SRAM
   * - core reset control
     - ``tsu_core_reset``
     - the drain and clear sequence of a core reset

Every register with an enable is clocked through ``tsu_clock_gate``, except
the port registers. A port register takes its D straight from an input pin, or
drives an output pin, through at most a buffer. Port registers run on the
ungated clock, so that no gate adds latency between the tree and the pin. A
port register that must hold a value (the read ports' port and skid registers)
holds it by a recirculating mux. One whose readers only look at it in a
qualified cycle loads every cycle with no mux. These are the stream data
register, whose readers wait for a beat strobe, the read data output, whose
crossbar register changes only with a new word, and the descriptor data,
which is read only with ``desc_valid``. The read data pins therefore still
show the last word between responses, while ``desc_data`` shows the fields
of the job in the descriptor slot between descriptors.

The rule is kept on ``clk``, whose port budgets leave a few hundred
picoseconds. The APB shadow registers are the exception. Each takes
``apb_pwdata`` straight from the pins under a clock gate of its own, because
the gate's latency is a few tens of picoseconds against the 2.5 ns budgets of
a 5 ns ``pclk`` period, and holding 1,024 registers by muxes would cost more
area and power than the gates.

Plane path
----------

The lanes run a static modulo schedule. Work is cut into jobs of 18 FMA
operations. A per-eye job (E) forms the eye's planes, and a per-eye-region job
(R) rederives them for one region. The number of lanes is the sizing parameter
``LANES`` of ``tsu_pkg``, set by the define ``TSU_LANES``. The default is two
lanes, with a job every 9 cycles (the job interval). Three lanes are kept as a
build option, with a job every 6 cycles. Other values have no slot table, and
the sequencer stops elaboration with an error.

Every job of either kind uses exactly one slot of each lane in each phase of
the job interval, and both kinds use the same offsets on each lane. Jobs that
start on the grid therefore never collide, whatever their kinds. The shared
offsets are needed because both orders occur one interval apart. The second E
job is followed by the first R job, and a triangle's last R job by the next
triangle's first E job.

A triangle's jobs are issued back to back in this order: E of the first kept
eye, E of the second kept eye (or an idle slot when only one eye is kept), the
first kept eye's R jobs in ascending region number, then the second eye's.
The idle slot keeps the first R job two intervals after the first E job,
which its operands need, so the first descriptor always leaves at the same
latency. A stereo triangle with one region per eye takes 4 jobs (36 cycles
with two lanes, 24 with three), and each further eye-region adds one job.

Operation slots
~~~~~~~~~~~~~~~

An operation at offset o of a job that starts in cycle s has its operands
selected in cycle s+o and its result in the lane's result register in cycle
s+o+4. With two lanes both lanes use offsets 0, 4, 8, 10, 11, 12, 14, 15 and
16, one in each phase. Lane 0 takes the a values of the planes and lane 1 the
b values.

.. list-table:: Slot table (LANES = 2)
   :header-rows: 1

   * - offset
     - E job, lane 0
     - E job, lane 1
     - R job, lane 0
     - R job, lane 1
   * - 0
     - mza
     - mzb
     - offx
     - offy
   * - 4
     - mqa
     - mqb
     - p of z
     - p of w1
   * - 8
     - nqa
     - nqb
     - p of 1/w
     - p of w2
   * - 10
     - nza
     - nzb
     - c' of z
     - c' of w1
   * - 11
     - t1
     - t2
     - a' of z
     - b' of z
   * - 12
     - aq
     - bq
     - c' of 1/w
     - c' of w2
   * - 14
     - az
     - bz
     - a' of 1/w
     - b' of 1/w
   * - 15
     - aw1
     - bw1
     - a' of w1
     - b' of w1
   * - 16
     - aw2
     - bw2
     - a' of w2
     - b' of w2

With three lanes lane 0 runs the early operations and lanes 1 and 2 the late
ones. Lane 0 uses offsets 2, 7, 9, 10, 11 and 12 (phases 2, 1, 3, 4, 5 and 0),
and lanes 1 and 2 use offsets 14 to 19.

.. list-table:: Slot table (LANES = 3)
   :header-rows: 1

   * - offset
     - lane
     - E job
     - R job
   * - 2
     - 0
     - mza
     - offx
   * - 7
     - 0
     - mzb
     - offy
   * - 9
     - 0
     - mqa
     - p of w1
   * - 10
     - 0
     - mqb
     - p of w2
   * - 11
     - 0
     - t1
     - p of z
   * - 12
     - 0
     - t2
     - p of 1/w
   * - 14
     - 1, 2
     - nza, nzb
     - c' of w1, a' of w1
   * - 15
     - 1, 2
     - nqa, nqb
     - c' of w2, b' of w1
   * - 16
     - 1, 2
     - aw1, bw1
     - c' of z, a' of w2
   * - 17
     - 1, 2
     - aw2, bw2
     - c' of 1/w, b' of w2
   * - 18
     - 1, 2
     - az, bz
     - a' of z, a' of 1/w
   * - 19
     - 1, 2
     - aq, bq
     - b' of z, b' of 1/w

Operands come from these places:

* triangle constants (per kept eye: x0, y0, z0, 1/w0, dx1, dy1, dx2, dy2, the
  eye deltas and q1, q2), loaded at acceptance into a context that
  alternates between two copies by triangle, because the last R job of a
  triangle still reads them after the next triangle is accepted;
* the eye context (a and b of the four planes, and with three lanes mza), one
  copy for the first kept eye and one for the second, written when the E
  job's results arrive;
* a lane's result register, read by any lane exactly four cycles after the
  operation was issued;
* the slot registers, which hold a lane result until the next job's result
  of the same lane and offset replaces it;
* ``rdet`` of each kept eye, and the region's scale and offset, loaded into
  broadcast registers just before the operations that read them;
* the constants -1.0 and -0.

A slot register loads in the cycle its result sits in the lane result
register, and its value must be read within the next nine cycles.

.. list-table:: Slot registers
   :header-rows: 1

   * - lanes
     - results held, by lane and offset of the operation
   * - 2
     - lane 0 offset 0 (mza, offx), lane 0 offset 4 (p of z), lane 1 offset 0
       (mzb, offy), lane 1 offset 4 (p of w1), lane 1 offset 11 (t2)
   * - 3
     - lane 0 offsets 2, 7, 9, 10, 11 and 12

With three lanes mza waits 12 cycles (from offset 2 to offset 14), longer
than a slot register holds it, so it lives in the eye context. With two lanes
offx and offy both run at offset 0, so x0, ox, y0 and oy load together into
two broadcast pairs at the end of the previous job's last phase. That job slot
cannot see an acceptance while R jobs are pending, so the sequencer knows the
next R job from its pending regions alone. The E operands of offset 0 are
selected whenever no R job follows, and their results are read only if an E
job did start. Operand selects are one-hot, decoded a cycle ahead and
registered per lane and per 16-bit half of each operand, so that no select
drives more than 24 loads.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - two lanes
     - three lanes
   * - last beat accepted; determinant of the first kept eye enters the
       reciprocal at the end of c0
     - c0
     - c0
   * - job chosen from the registered ``accepted`` flag; triangle context
       loaded
     - c0+1
     - c0+1
   * - first E job starts
     - c0+2
     - c0+2
   * - second E job starts
     - c0+11
     - c0+8
   * - reciprocal of the first eye in its output register (13 cycles), read
       by t1 at offset 11
     - c0+13
     - c0+13
   * - first R job starts
     - c0+20
     - c0+14
   * - last result of the first R job in its lane result and gather
       registers; descriptor valid; entry written to the macros at the edge
       that ends this cycle
     - c0+40 (offset 16 + 4)
     - c0+37 (offset 19 + 4)

The plane latency is therefore 40 cycles with two lanes and 37 with three,
against the specification's limit of 46. It is the schedule's own length,
with no delay stage. The cycle between acceptance and the first job keeps
the stream's valid off the job records, and the reciprocal uses it as its
13th stage (Speed grade 1.2 GHz). With two lanes the E job sets it. The reciprocal of the
first eye is first read at offset 11, so t1 and t2 issue at 11 at the
earliest and the four weight values at 15 at the earliest, which takes two
offsets on two lanes (15 and 16). The R job uses the same offsets, and its
operation at offset 16 is one of its results, so its last result appears at
offset 20. With three lanes the first R job's operands set it: the weights'
a values appear at offset 16 of the E job, which is offset 9 of the R job one
slot later, where p of w1 needs them.

Write and descriptor stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

The twelve results of an R job (a', b', c' of four planes) appear two at a
time in six cycles, at offsets 14, 15, 16, 18, 19 and 20 with two lanes and at
offsets 18 to 23 with three. Each lands in a gather register of its eye's
entry, placed beside that eye's macros and loaded from the last FMA stage of
its lane, so the write takes no stage of its own. The scissor, shared tag and
region fields are loaded from the triangle context with the first results.
The descriptor register at the south edge loads at the same edge as the last
results, so the descriptor is valid in the last result cycle (offset 20 or
23), and the eye's two macros write the 512-bit entry at the edge that ends
that cycle. A read of the entry accepted in the descriptor's cycle is
arbitrated a cycle later and reaches the macro after the write. The next R
job of the same eye fills its gather registers one job interval later (from
offset 23 or 24 on), after the write.

Until run 07 the descriptor register loaded one edge later, together with
the macro write. That step held nothing but the descriptor's select of fields
kept since acceptance (364 ps on run 07's layout), so it cost a cycle of
latency for no logic. Loading the descriptor with the last results removed
the step and one cycle of plane latency.

The descriptor port registers run on the ungated clock. ``desc_valid`` is
reset and loads every cycle. ``desc_data`` loads every cycle with no mux,
because the rasterizer looks at it only while ``desc_valid`` is high, so
between descriptors it shows the fields of the job in the descriptor slot.

The shared entry is written at the edge that ends cycle c0+6. The bases are
copied into the shared write registers at acceptance, and the d1 deltas two
cycles after beat 3. The d2 deltas, whose last operands arrive with the last
beat, load at the end of c0+3 straight from the subtractors' rounding logic,
which has no register of its own.

Entries are taken at the start of each R job, as the lowest free entry of its
eye. The acceptance of the last beat checks that enough entries are free or
already reserved for the triangle, so no job ever waits for one.

Acceptance of the last beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last beat is accepted in cycle c0 only when all of these hold: the edge
unit has finished, a shared tag is free, each kept eye has enough unreserved
free entries, and c0+2 is the start of a job slot with no job of an earlier
triangle still to issue. ``in_ready`` is registered, so the input stage
decides it a cycle ahead from the sequencer's ``accept_slot_next``. A
triangle with no kept eye needs no slot and is accepted as soon as the edge
unit has finished.

``accept`` itself reaches only the reciprocal's valid bit and the input
stage's ``accepted`` register. The sequencer chooses the triangle's first job
from ``accepted`` in c0+1, and the triangle context loads in the same cycle
with the shared tag captured at acceptance, because a release in c0 can
already move the allocator's next free tag. The edge unit's and the
attribute unit's results hold until the next triangle's first beat strobe,
which comes in c0+2 at the earliest, so they are still the accepted
triangle's in c0+1.

Reciprocal unit
---------------

The reciprocal takes the exact determinant, normalises it without rounding
(leading-one detection and shift) and divides 1 by the normalised mantissa
(34 bits, because the magnitude never exceeds 2^34) with a restoring
recurrence. Quotient bit 1 is always one, bits 2 to 24 are the 23 fraction
bits and bit 25 is the guard bit. The result is rounded once to nearest even.
Because the determinant is exact, the result is the correctly rounded
RN(256/det). Thirteen stages are used, and both eyes' determinants follow
each other in consecutive cycles.

.. list-table:: Reciprocal stages
   :header-rows: 1

   * - stage
     - registers
     - quotient bits
     - steps
   * - 1
     - ``st01_*``
     - none
     - magnitude, leading-one detection and shift
   * - 2
     - ``st02_*``
     - 1 to 3
     - bit 1 from r = 1, bits 2 and 3 by comparing the fraction with
       constants
   * - 3 to 11
     - ``st03_*`` to ``st11_*``
     - 4 to 21, two a stage
     - two radix-2 steps
   * - 12
     - ``st12_*``
     - 22, 23
     - two radix-2 steps, and the exponent
   * - 13
     - ``rdet``
     - 24 and the guard bit
     - two radix-2 trials and the rounding

Every stage after the first does two radix-2 steps' worth of work. In a pair
of steps the second trial is formed for both values of the first bit before
that bit is known: 2(2r - m) - m from the first trial's difference and
4r - m from the remainder. The first and second bits then select one of four
remainders, so no select lies between the two subtractions.

Stage 2 starts from r = 1, which leaves r = 2 - m after bit 1. With
m = 1 + f, bit 2 is set for f <= 1/3, and bit 3 for f <= 1/7 after a set
bit 2 or for f <= 3/5 after a clear one. The stage compares the 33-bit
fraction with these limits, scaled by 2^33 and rounded down (``0aaaaaaaa``,
``049249249`` and ``133333333``), and forms the four remainders 8 - km
(k = 4 to 7) beside the comparisons. For example, m = 1.25 gives bits 1 to 3
as 110 and the remainder 8 - 6m = 0.5.

Stage 13 needs no sticky bit. For m > 1 the quotient 1/m has no finite
binary form, so no remainder is ever zero, and for m = 1 the recurrence
keeps r = m with every quotient bit one. A set guard bit therefore always
rounds up, and no tie can occur. Bit 24 and the guard bit come from the
trials 2r - m, 2(2r - m) - m and 4r - m, which run side by side, and the
rounding selects either the exponent and bits 2 to 23 from stage 12 or
their increment, which is formed from the registers beside the trials. A
carry out of the fraction moves into the exponent, which gives the exact
power of two for a determinant of 2^k.

Each stage has a clock gate, so the reciprocal's ranks load only for a
determinant that the plane path will read. A valid bit per stage
(``valid_stage``) runs beside the data and opens the gate of the next
stage, so every gate's enable comes straight from a register and nothing is
added to the division's paths. The sequencer drives the two inputs below.
Stage 1 cannot wait for ``accept``, which arrives from the stream pins late
in c0, so it loads in every offered acceptance slot instead. The valid bit
itself is exact, and a determinant that stage 1 loads without it goes no
further.

.. list-table:: Reciprocal loads
   :header-rows: 1

   * - signal
     - cycle
     - set when
   * - ``det_load`` (``seq_recip_load``)
     - c0
     - the sequencer offered the acceptance slot (``accept_slot_next`` in
       the cycle before)
   * - ``det_load``
     - c0+1
     - the accepted triangle keeps a second eye
   * - ``det_valid``
     - c0
     - ``accept``
   * - ``det_valid`` (``seq_recip_second``)
     - c0+1
     - the accepted triangle keeps a second eye

Between valid determinants the ranks and ``rdet`` hold their last values.
The plane path takes ``rdet`` only in the cycle that ``result_valid`` marks
(c0+13 for the first kept eye and c0+14 for the second), in the two
captures ``rdet_first`` and ``rdet_second`` and in the lanes' b operand at
offset 11 of the first E job. Both rules are assertions in the RTL, and the
rank gate proof (Mutant proofs, Reciprocal rank gates) proves them for the
two-lane plane path together with the equality of every valid result.

Stage balance
-------------

The plane path's stages are the logic between its register ranks, from the
port register of a triangle's last beat to the bank writes and the
descriptor port. No stage's worst path may lie more than 20% of the period
(189 ps at 0.943 ns, 166.6 ps at 0.833 ns) below the slowest stage's.

A rank is every register that one stage of logic reads. A register that
several stages read joins their ranks into one, and a register that holds a
field for many cycles belongs to the rank in which it is read, which is the
rank of the step at which it loads. The stage in front of a rank is all the
logic that loads the rank's registers, so its worst path is the worst path
into any of them. We group by the reader because that is where a pipeline
boundary lies. The broadcast registers and the triangle context sit at the
same boundary in front of the FMA's first stage, although the context was
loaded many cycles earlier, and the descriptor register sits beside the
gather registers at the end of the path, loaded at the same edge.

The rule covers every register of the plane path and of the attribute unit.
The controller's own state (the sequencer's job records and phase, the
reciprocal's stage valid bits and the attribute unit's result strobes) holds
no plane data and steers no datapath
select, so it belongs to no rank. The stage report fails when any other
register of these units is in no rank or in two.

.. list-table:: Ranks of the stage report
   :header-rows: 1

   * - rank
     - registers
     - read by
   * - ``acceptance``
     - eye deltas (``d1z_d1q``, ``d2z_d2q``), held beats (``vertex0``,
       ``attributes0``, ``q1``, ``q2``), the subtractors' operand select
       (``position_pick``) and the reciprocal's input select
       (``sel_recip_first``)
     - the subtractors' first stage, the context's load logic and the
       reciprocal's first stage
   * - ``recip_01`` to ``recip_12``
     - the reciprocal's ranks ``st01`` to ``st12``
     - the next reciprocal step
   * - ``sub_1``, ``sub_2``
     - the subtractors' two ranks
     - the subtractors' second stage and rounding logic
   * - ``fma_1`` to ``fma_3``
     - the FMA's first three ranks in every lane
     - the next FMA stage
   * - ``operands``
     - lane result registers, slot registers, eye context, the
       reciprocal's output register and its copies per eye, the triangle
       context (``ctx_*``), the broadcast registers (``bc_*``) and the
       operand selects (``sel_*``)
     - the FMA's operand selects, and the broadcast, gather-field and
       descriptor selects that read the context
   * - ``outputs``
     - gather registers and write strobe, descriptor registers, shared
       write registers
     - the banks and the descriptor port

The edge unit's result registers and the stream port register belong to the
acceptance rank too. The edge unit's own logic and the stream load them while
the beats arrive, up to the acceptance of the last beat, so the report leaves
those two units out. Two more kinds of path are outside the check. The port register's own input path
is the stream's 380 ps input budget, and the path from a write register into
a macro is the macro's setup. The report prints each rank's figure and, for
the ranks with several groups, each group's own worst path for information.

Up to run 07 the report grouped registers by stage name. It listed the
broadcast registers, the triangle context and the reciprocal's output
register as separate groups, although one FMA stage reads them all, and it
left the operand selects out. The broadcast group then missed by 231.7 ps and
the descriptor group, a step of its own at the time, by 393.9 ps.

Edge unit
---------

Edges and determinants are formed as the position beats arrive. After beat 4
the bounding box is clamped against the column and row edges of the
triangle's register set. For each edge and region, the four-corner test of
the interface document is equivalent to testing one corner: the one that
maximises ``s*(A*x + B*y)`` over the clipped rectangle, chosen per edge by
the signs of ``s*A`` and ``s*B``. This needs one product per edge and column
and one per edge and row, 18 products per eye, which the unit forms over a
few cycles with a small set of 17 x 17-bit multipliers, then 27 sums per eye
and their signs. It finishes 11 cycles after beat 4 reaches the port
register, so the edge unit lets the input take a triangle every 18 cycles,
inside the 36 cycles of a two-lane triangle (24 with three lanes).

The multipliers' operand registers load only in the cycles whose products a
later register reads (beats 2 and 4 and coverage stages 4 to 6), through the
gate enabled by ``operand_load``, and their carry-save registers load a cycle
later through ``product_load``. The coverage group select (``group_pick``)
loads in reset, with ``stage[3]`` or while a group is still picked, which
keeps it equal to the free-running register in every cycle after reset. Its
six copies power up independently and only copy 0 holds the gate open, so
without the reset term a copy could keep its power-up value into the first
triangle. The attribute unit's eight
subtractors gate their two ranks in the same way, with the beat and result
strobes that already time their readers: stage 1 with the beats (and
``reserve``) whose deltas are kept, stage 2 one cycle later. Held data is
never read. The rank gate proof of the input stage (Mutant proofs, Rank gates
of the input stage) shows that every output of the input stage is unchanged
after reset, from any power-up state.

Banks and read pipeline
-----------------------

.. list-table:: Read pipeline (request accepted in cycle t)
   :header-rows: 1

   * - cycle
     - step
   * - t
     - request sampled into the port register at the south edge
   * - t+1
     - arbitration; address register beside the macro loaded
   * - t+2
     - macro samples the address at the edge that ends the cycle
   * - t+3
     - macro data out; crossbar mux into the crossbar register
   * - t+4
     - output register at the south edge loaded
   * - t+5
     - ``rdK_rsp_valid`` and data

A port holds at most two requests (the port register and one skid
register), so ``rdK_req_ready`` can be registered. Bank writes are granted in
the cycle before the macro write, ahead of reads. Two reads of one macro in
one cycle alternate, port 0 first after a reset. A losing request stays in
the port register for the next cycle. A release takes effect when its read is
granted, and goes to the allocator as one of at most two releases per cycle.

In scan shift every macro chip enable is held off by ``scan_en``. The
macro's only view is typical, so its arcs carry a 10% derate, and figures
that rest on it are estimates.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 0.943 ns (0.833 ns in release 2.0)
     - everything but the APB registers
   * - ``pclk``
     - 5 ns
     - ``tsu_apb_regs`` and the APB side of the crossings

Both reset pins pass through ``tsu_reset_sync`` (two flops of the reset
level, no asynchronous reset because ASAP7 scan flops have none). In
``scan_mode`` the internal reset is held inactive, so that capture follows
the chains and the raw pin reaches nothing but the synchronizer.

The commit crosses as a four-phase handshake. The APB side loads the held
copy and then raises ``commit_req``. The core synchronizes it, waits for a
frame token and for its target set to be empty, copies the held copy into
that set in one cycle and raises ``commit_ack``. The APB side synchronizes
the acknowledgement, lowers the request and clears COMMIT_BUSY after the
acknowledgement falls. The held copy cannot change while the request is
high, so the copy is a qualified crossing. An APB reset lowers the request;
the core then cancels a commit that it has not applied.

Status (SET_VALID and the release error count) crosses the other way as a
qualified crossing behind a two-phase toggle that runs continuously. The APB
side toggles ``status_req`` whenever ``status_ack`` matches it and copies the
status register in that cycle. The core loads the status register on each
change of the request and returns the new level on ``status_ack``.

A core reset goes through ``tsu_core_reset``: the synchronized reset first
drops every ready, lets the read pipeline drain for 20 cycles, then holds the
internal reset for at least two cycles and until the pin rises. The reset is
taken without a drain only while the request has been high in each of the
last 20 cycles, so every fall of the pin drains the accepted reads, however
soon it follows the previous reset.

Floorplan
---------

The block fills the channel between the shader cluster (north) and the
raster block (south), so the outline is a 5:1 rectangle with its long edges
north and south. Its area comes from the first synthesis with every flop
counted as its scan flop (SDFHx1), plus the seven macros, at 53%
utilization:

.. list-table:: Outline (synthesis of the frozen RTL, commit 7cbc913)
   :header-rows: 1

   * - item
     - value
   * - standard cells
     - 78,220
   * - standard cells, flops as SDFHx1
     - 13,398 um2
   * - seven fakeram7_64x256
     - 10,622 um2
   * - die at 53%
     - 479.628 x 94.500 um (45,325 um2)

The width is rounded so that the macro row sits flush with the north edge
on the M4 pin grid, which leaves the aspect at 5.08. The outline was derived
once with 'make outline' at the RTL freeze of commit 7cbc913 and is written
into the flow as fixed numbers, so no later synthesis moves it.

Size
~~~~

The plan estimated about 52,000 cells, 15,000 of them flops. Synthesis of
the RTL of the first freeze (two lanes, commit 7cbc913) gave 78,220 cells
and 19,398 flops, and that count became the planned size. The second freeze,
for release 1.1, gives 79,125 cells besides the seven macros and 19,462
flops, because the subtractors' rounding stage now finishes the leading-zero
count and forms two exponents. Release 1.2 (commit 59674da) gives 79,760
cells and 19,479 flops: the rank gates add 51 clock gates, the reciprocal's
eleven valid bits and six registers that time the loads. The table splits the second
count by unit.
Cells whose names carry no unit (most gates) are counted with the unit of
the cells they feed.

.. list-table:: Cells by unit (synthesis of the second freeze, scripts/unit_table.py)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - why it is larger or smaller than the plan's share
   * - edge unit
     - 21,513
     - 3,595
     - The plan counted the edges and determinants. Exact coverage adds 18
       products and 27 corner sums per eye, with carry-save multipliers and
       their pipeline registers, which makes this the largest unit.
   * - attribute unit
     - 11,451
     - 2,536
     - Eight FP32 subtractors, the held beats 0 and 1 and the 768-bit shared
       write registers. The plan counted the subtractors only. Finishing the
       leading-zero count in the rounding stage added 836 cells.
   * - FMA lanes
     - 9,560
     - 1,764
     - Two FMAs with one-hot operand muxes, as planned. Three lanes would
       add about 4,000 cells to the design.
   * - reciprocal
     - 7,611
     - 947
     - A 34-bit restoring recurrence over twelve stages carries its
       remainder and divisor in every stage.
   * - triangle context
     - 6,333
     - 2,166
     - Two copies by triangle of both eyes' constants and edges, because a
       triangle's last R job reads them after the next one is accepted.
   * - banks and read ports
     - 5,771
     - 1,163
     - Two ports with a skid register, 256-bit crossbar and output
       registers each, and the address registers beside the macros.
   * - allocator
     - 4,257
     - 779
     - Allocated bits and lowest-free search for 64 tags and 2 x 64 entries,
       and a count per tag.
   * - APB registers and region sets
     - 7,155
     - 4,208
     - The shadow, held and two active copies of 1,024 bits of region
       registers. The plan gave them no share of their own.
   * - write and descriptor stage
     - 3,913
     - 1,177
     - Two eyes' gather registers and the descriptor port register.
   * - input stage, eye context, sequencer, resets
     - 1,561
     - 1,127
     - Close to the plan.

Two lanes are used because that lane count comes nearest to the planned
52,000 cells of the accepted range of 2 to 4. Nothing was added or removed
to move the count.

The macros stand in one row along the north edge, west to east the shared
bank (0 to 2), then eye 0 (3, 4) and eye 1 (5, 6), starting east of an 85 um
west end. The west end holds the input stage, edge unit, attribute unit and
reciprocal next to the stream pins, and the APB registers in its north-west
corner. The band under the macros, about 49 um high, holds the lanes, the
write and descriptor stage and the crossbar, with the read and descriptor
pins on the south edge under the banks.

Every macro pin sits on its west edge. Macro 0 stands alone in R0; the
others form mirrored pairs (MY beside R0) that face one shared pin channel,
which halves the channels. A macro is never turned by 90 degrees, because
ASAP7 is a FinFET process and the macro's devices must run parallel to
those of the cells. At global route the mirrored pairs had 37% less
first-pass overflow than R0 macros (run 01).

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``in_*``
   * - south
     - ``desc_*``, ``rd0_*``, ``rd1_*`` under the banks; ``clk``, ``rst_n`` at the centre
   * - north, west end
     - ``apb_*``, ``pclk``, ``presetn``, ``scan_*``

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers. With 28 ps of
uncertainty, an input with a 380 ps budget leaves 535 ps to the first
register, and the descriptor outputs (330 ps) leave 585 ps from their
register, so every stream, descriptor and read port has its own register
at its pin with at most a buffer in between. The APB budgets of 2.5 ns
against 5 ns leave 2.35 ns and bind nothing.

Timing models
~~~~~~~~~~~~~

The top times the block through its Liberty models, one for SS and one for
FF, written from the routed layout (Fibrolite-TSU integration notes,
Views). Each model gives the setup and hold of every input and the late and
early clock-to-output of every output, counted from the clock pin with the
block's own tree inside the arcs. The top closes each port path against
these arcs alone, so a model must give what flat timing of the routed block
gives, and its error must be small against the margins kept at the ports.

The smallest of those margins is the 8 ps of hold uncertainty on ``clk``
and ``pclk``, because every minimum port delay is zero. Setup keeps 28 ps on
``clk`` and 150 ps on ``pclk``, and budgets of hundreds of picoseconds
besides. We allow a model a quarter of the hold uncertainty, 2 ps, for every
figure of every port bit at both corners. A model that asks 2 ps too little
hold still leaves 6 of the 8 ps for what the timing does not model. An error
on the safe side costs the top the same share of its margin, so the bound
holds in both directions.

The model check compares every port bit of the stream, descriptor, read and
APB interfaces and the scan ports, as the functional mode times them, at SS
and FF. It fails on a figure outside that bound, on a port that it cannot
time and on a line that it cannot read. The clocks, the resets, ``scan_en``
and ``scan_mode`` are not compared, and the models do not cover the shift
mode.

Power grid
~~~~~~~~~~

Signals use M1 to M7. Power uses M1 and M2 rails, M5 and M6 straps, and an
M8 and M9 mesh whose M9 straps are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
   * - M5
     - 0.12
     - 10.8
   * - M6
     - 0.288
     - 10.8
   * - M7
     - 0.544
     - 21.6
   * - M8
     - 1.6
     - 10.8
   * - M9
     - 1.6
     - 21.6

The limit is 3% of 0.63 V, 18.9 mV per rail. The straps were sized for
0.2 A per net, which covers the seven macros at 5 mW each accessed every
cycle (35 mW, an estimate from the specification) and the logic with a
margin. Each macro gets M5 straps at 5.4 um with vias to its M4 supply
pins. The static drop is measured by the sign-off command at the workload's
power.

Clock tree
~~~~~~~~~~

The tree is built to a 300 ps insertion-delay target at SS, with clock wires
on M5. Each macro's clock pin is driven by a clock gate of its own
(``u_bankN.u_clock_gate``), enabled by the bank's registered chip enable, so
the macro sees only the edge that ends an enabled cycle. In scan shift the
gate's test enable runs the clock while the chip enable is held off. The
gates' clock inputs are taken off the tree builder and hung on the register
tree afterwards, so that the macro pin arrives about 30 ps early at FF,
because the macro needs about 55 ps of hold and its address and data
registers sit beside it. Each gate is an ICGx8DC set beside the macro's pin,
since the pin's 25 fF gave an ICGx1 200 ps of delay at SS. Each gate's
buffer taps the tree net near the bank whose arrival comes closest to that
lead over the bank's own registers.

Scan chains are stitched after the tree, not after placement. The flops of
each clock are walked depth first through the tree, so neighbours in a chain
hang on the same leaf and no hold buffer is needed between them, and the walk
is cut into chains of equal length (seven on ``clk``, one on ``pclk``) whose
ends lie near the scan pins and never on a synchronizer's first stage.

Power
-----

Most of the block's power at the workload goes into clocks that run in every
cycle. The seven macros see every edge of ``clk`` and the fakeram7_64x256
Liberty charges 1.345 pJ for each edge whether the macro is enabled or not,
so each macro's clock pin draws 2.85 mW at 1.06 GHz while the macro is
accessed in only 5 to 8% of cycles. The registers without an enable run on
the ungated clock (see Units) and make up the next largest share, together
with the tree buffers that feed them. The datapath logic and the clock gates
with their registers draw little by comparison.

The figures below come from the release 1.1 layout, run 10 sign-off power
check (corner TT, the bench workload of 10,906 ns, final netlist with
extracted parasitics). They were split by cause with
``scripts/power_budget.py``, which reads the check's instance powers and
pin activity and the final netlist. Glitches are not counted, because the
activity comes from a run without cell delays, so the logic figures are
lower bounds.

Budget by cause
~~~~~~~~~~~~~~~

The computed power is the Liberty power of every instance at the workload's
activity. The sign-off figure adds a fixed 5 mW for each macro as its
estimate of the SRAM accesses (see Power grid). That estimate does not follow
the workload and no measure below changes it. Leakage is included in each
cause.

.. list-table:: Power by cause (release 1.1 layout, run 10 sign-off power check)
   :header-rows: 1

   * - cause
     - cells
     - power (mW)
     - share
   * - macros, clock pins
     - 7
     - 19.97
     - 47.4%
   * - macros, other pins and leakage
     - 7
     - 1.02
     - 2.4%
   * - clock tree, ungated
     - 408
     - 4.30
     - 10.2%
   * - clock gates and the tree below them
     - 867
     - 0.27
     - 0.6%
   * - registers, free-running
     - 6,427
     - 9.16
     - 21.7%
   * - registers behind a clock gate
     - 13,035
     - 1.11
     - 2.6%
   * - logic
     - 59,544
     - 4.50
     - 10.7%
   * - repair buffers
     - 7,588
     - 1.57
     - 3.7%
   * - port buffers
     - 1,121
     - 0.14
     - 0.3%
   * - hold buffers
     - 2,952
     - 0.07
     - 0.2%
   * - tie cells, scan-in buffers, fill, tap and decap
     - 165,622
     - 0.00
     - 0.0%
   * - computed power
     - 257,571
     - 42.11
     - 100%
   * - SRAM access estimate
     - 7
     - 35.00
     -
   * - sign-off power
     -
     - 77.11
     -

The clock tree and gates (4.57 mW), the registers (10.27 mW), the logic with
its buffers and tie cells (6.28 mW) and the macros with the access estimate
(55.99 mW) equal the sign-off command's own clock, sequential, combinational
and macro figures.

Workload
~~~~~~~~

The bench workload keeps the plane path busy, so few of its cycles are idle.
The source offers a beat in 93.5% of cycles and waits on ``in_ready`` in most
of them, because a triangle with one region per eye takes 36 cycles.

.. list-table:: Workload (release 1.1 layout, run 10 sign-off power check)
   :header-rows: 1

   * - figure
     - value
     - source
   * - cycles of ``clk``
     - 11,566
     - bench log
   * - triangles
     - 301
     - derived, beat 0 strobe
   * - descriptors (eye-regions)
     - 602
     - bench log
   * - macro reads, writes
     - 3,010, 2,107
     - bench log
   * - accesses per macro and cycle
     - 0.063
     - bench log
   * - read responses per cycle, port 0 and 1
     - 0.129, 0.131
     - derived, ``rdK_rsp_valid``
   * - accepted beats per cycle
     - 0.156
     - derived, beat strobes
   * - cycles with a job in the sequencer
     - 93.7%
     - derived, ``seq_job_valid``
   * - cycles without a job
     - 6.3%
     - derived, ``seq_job_valid``

The activity gives each pin's toggle density and duty, not the cycles in which
two signals are high together. We therefore count accepted beats from the
input stage's six beat strobes, each a register that is high for exactly one
cycle per accepted beat, and triangles from the beat 0 strobe. From the pins
alone, ``in_valid`` (93.5%) and ``in_ready`` (21.7%) only bound the accepted
beats to between 15.2% and 21.7% of cycles. In the same way the read requests
accepted on each port are bounded to between 12.4% and 13.1% of cycles
(port 0) by ``rd0_req_valid`` and ``rd0_req_ready``. The responses, a
one-cycle strobe each, add up to the 3,010 macro reads of the bench log.

Savings
~~~~~~~

.. list-table:: Savings that each cause could give (release 1.1 layout, run 10 sign-off power check)
   :header-rows: 1

   * - measure
     - saving at most (mW)
     - basis
   * - gate each macro's clock by its access
     - 18.71
     - clock-pin power times the cycles without ``ce_in``
   * - gate free-running registers whose outputs change in under 10% of
       cycles
     - 5.96
     - 4,853 registers, internal power times the cycles without a change
   * - the ungated tree below those registers
     - 2.98
     - 3.94 mW of the tree feeds free-running registers, split by clock pins
   * - hold buffers
     - 0.07
     - all 2,952 removed
   * - SLVT cells swapped to LVT
     - 0.10
     - all SLVT leakage

**Macros.** A macro's chip enable is high in 7.8% of cycles on the shared
banks (0 to 2) and in 5.2% on the eye banks (3 to 6). Every access is known a
cycle before the macro samples it (see Banks and read pipeline), so a clock
gate in front of each macro's clock pin, enabled by the next cycle's
``ce_in``, would save up to the clock-pin power of the other cycles. This is
18.71 of the 19.97 mW. The gate's delay would have to be taken into the
macro's early tap (see Clock tree). Note that this saving rests on the
fakeram7_64x256 Liberty alone. A real SRAM's power on a clock edge without an
access is not known here, and where it is small the saving is small too.

**Free-running registers.** The 6,427 registers on the ungated clock draw
9.16 mW, most of it clock-pin power. A free-running SDFHx1 whose output
never changes draws 1.28 uW. Of these registers, 4,853 change in under 10% of
cycles. The largest groups are listed below. Gating such a group by a stage
valid bit would save up to its internal power in the cycles without a change.
The bound is loose, because the enable is high in every cycle that loads,
which is at least every cycle that changes, and the gate draws power of its
own. Four of the groups are port registers, which stay on the ungated clock
by the rule in Units, so 1.23 mW of the bound needs that rule relaxed.

.. list-table:: Largest free-running groups that change in under 10% of cycles (release 1.1 layout, run 10 sign-off power check)
   :header-rows: 1

   * - group
     - registers
     - internal (mW)
     - outputs change
   * - ``u_input_stage.u_edge`` multipliers, sum and carry
     - 772
     - 1.03
     - 3 to 6%
   * - ``u_input_stage.u_attribute`` subtractors, stages 1 and 2
     - 888
     - 1.14
     - 1.5 to 8%
   * - ``u_input_stage.u_edge`` multiplier and multiplicand operands
     - 328
     - 0.43
     - 4 to 6%
   * - ``u_banks.u_port0`` and ``u_port1`` ``rsp_data`` (port)
     - 512
     - 0.65
     - 6%
   * - ``u_input_stage.port_data`` (port)
     - 256
     - 0.34
     - 8%
   * - ``u_plane_path.u_write_stage.desc_data`` (port)
     - 256
     - 0.31
     - 2%
   * - ``u_input_stage.u_allocator.release_select``
     - 128
     - 0.16
     - 0.2%

**Clock tree.** The tree and gates draw 4.57 mW, of which 3.08 mW is the
switching of the clock nets. The 125 clock gates and the 742 buffers below
them draw only 0.27 mW for 13,035 registers. The ungated part draws 4.30 mW,
and 3.94 mW of it is spent on the free-running registers when each buffer's
power is split by the clock pins below it. Gating the registers above would
move the leaves that feed them below their gates, which is where the 2.98 mW
of the table comes from.

**Logic, buffers and leakage.** The FMA lanes (2.29 mW), the edge unit
(0.76 mW) and the attribute unit (0.57 mW) draw most of the logic power.
Timing repair adds 1.57 mW of buffers, mostly the switching of the nets that
they drive. The 2,952 hold buffers draw 0.07 mW and are not worth removing for
power. Leakage is 1.03 mW at the typical corner, and 0.90 mW of it is the
macros' Liberty leakage. The 9,455 SLVT cells leak 0.10 mW, so a swap to LVT
could save at most that.

Measures in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 gates each macro's clock by its chip enable (see Clock tree),
gates the reciprocal's ranks, the edge multipliers' operand and carry-save
ranks and the subtractors' ranks (see Reciprocal unit and Edge unit), and
keeps hold buffers off setup-critical pins. The table gives each cause of
more than 0.5 mW with its figure after these measures, on the release 1.2
layout of run 12.

.. list-table:: Causes after the measures (run 12, release 1.2 layout)
   :header-rows: 1

   * - cause
     - release 1.1 (mW)
     - release 1.2 (mW)
     - measure, or why it stays
   * - macros, clock pins
     - 19.97
     - 1.26
     - gated by the chip enable. The rest is the edges of enabled cycles.
   * - macros, other pins and leakage
     - 1.02
     - 1.02
     - 0.90 mW is the macro's own Liberty leakage, which the block cannot
       change.
   * - clock tree, ungated
     - 4.30
     - 3.30
     - fell with the registers that moved behind gates. Most of the rest
       feeds the 3,385 free-running registers below.
   * - clock gates and the tree below them
     - 0.27
     - 0.52
     - grew with the 51 new gates and the trees below them, which switch
       only in enabled cycles
   * - registers, free-running
     - 9.16
     - 5.11
     - The FMA ranks (about 2.3 mW with their operand selects) stay free
       because a gated version's proof did not close. The port registers
       (``rsp_data`` 0.66, ``port_data`` 0.37, ``desc_data`` 0.32 mW) stay
       on the ungated clock by the port register rule (see Units), so that
       no gate adds latency between the tree and the pins.
   * - registers, gated
     - 1.11
     - 1.66
     - the registers that moved behind gates, now clocked only when they
       load
   * - logic
     - 4.50
     - 4.21
     - switches with the data. Holding the FMA lanes' operands between
       jobs would cut more and was not tried.
   * - hold, repair and port buffers
     - 1.78
     - 1.64
     - sized by timing repair. A power recovery step of the router
       changed no cell (run 11).
   * - SRAM access estimate
     - 35.00
     - 35.00
     - fixed by the specification's 5 mW for each macro, whatever the
       workload

Spare cells
-----------

From release 1.3 the base layers carry spare cells, so that a later
functional change can be made in the metal and via layers alone, as an ECO
on the released database (see Metal-only changes). The spares are placed by
a stage of their own after placement and legalization, and every later
stage keeps them. They are not part of the planned size.

Each cluster holds the cells that a small change needs, all in the regular
VT flavour. The types follow the cells that the synthesized netlist uses most
for each function (``INVx1`` and ``INVx2``, ``BUFx2`` and ``BUFx4``,
``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``XNOR2x1`` and ``x2``,
``SDFHx1``). We take the stronger inverter and buffer, because an ECO net can
run a long way across the strip. Two of each of the common gates and two
flops let a cluster hold a change like the descriptor flags of release 1.3.1
(two inverters, a NOR2, an AOI21, a NAND2 and one flop) with spares to spare.

.. list-table:: Contents of a cluster
   :header-rows: 1

   * - type
     - cell
     - in a cluster
     - in all 52
   * - inverter
     - ``INVx2_ASAP7_75t_R``
     - 2
     - 104
   * - buffer
     - ``BUFx4_ASAP7_75t_R``
     - 2
     - 104
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 104
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 104
   * - AOI21
     - ``AOI21x1_ASAP7_75t_R``
     - 1
     - 52
   * - OAI21
     - ``OAI21x1_ASAP7_75t_R``
     - 1
     - 52
   * - XNOR2
     - ``XNOR2x1_ASAP7_75t_R``
     - 1
     - 52
   * - tie low
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 52
   * - tie high
     - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - 52
   * - scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 104
   * - total
     -
     - 15
     - 780

The 780 cells are 1.0% of the 79,760 synthesized cells. Cells are named
``spare_cNN_TYPE_K`` (``spare_c07_nand2_1``), and the ties
``spare_cNN_tielo`` and ``spare_cNN_tiehi``.

Grid and reach
~~~~~~~~~~~~~~

Clusters stand on a grid whose columns are 24 um apart (``TSU_SPARE_PITCH``),
the first 12 um from the west edge. The 45.5 um band below the macros has
two rows, at a quarter and three quarters of its height (11.4 and 34.1 um).
The band beside the macros has one row at 74.9 um, 60% of the way up,
because the upper row below already reaches its lower edge. A grid point
that falls on a macro or its halo moves to the nearer side of the macro pair
when that is within half a pitch, and is dropped otherwise. That leaves 40
clusters below the macros and 12 beside them, four in the west end and two
in each of the four pin channels.

A point in the lower band lies at most 12 um across and 11.4 um up or down
from a grid point, 16.5 um in all. Beside the macros a point lies at most
12 um across and 19.6 um up (from 74.9 to the 94.5 um edge), 23.0 um in all.
The cells of a cluster spread about 3.5 um on either side of its point, so
every point of the standard-cell area, the west and south port bands and the
APB corner included, should lie within about 27 um of a cluster that holds
every type. The spare report measures it on the final layout (see Own
checks).

Ties, flops and what the flow leaves alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every gate input and both flops' D pins of a cluster hang on its tie-low
cell's net (``spare_cNN_zero``), and the gate outputs are left open. The
tie-high cell's net (``spare_cNN_one``) has no load until a change needs a
constant one. A spare gate therefore draws only leakage.

The flops are ``SDFHx1`` scan flops without reset, so logic that takes one
must clear it through its D input. Before the clock tree is built their
clock pins go on the clock port's own net, so that the tree builder hangs
them on the ungated tree like any free-running register. Clusters whose
24 um square holds mostly ``pclk`` registers get ``pclk`` flops, which puts
three clusters (c06, c08 and c35) beside the APB registers and the shadow
sets. The others get ``clk`` flops, 98 in all against 6 on ``pclk``. Scan
enable comes from the nearest flop's branch of the ``scan_en`` tree, and
the chains take the spare flops with the others of their clock in tree
order, so that a flop taken later already has its clock and its place in a
chain.

The spare stage fixes every spare in place, so that no later legalization
moves one, and marks the gates, the ties and the two tie nets of each
cluster so that repair, resizing and hold repair leave them alone. The
flops stay free, because the tree builder stops on a register that it may
not touch, and because hold repair must be able to pad a spare flop's SI pin
like that of any other flop in a chain. Fill is placed around all of them.

Cost
~~~~

The spares take 98.6 um2 of cells, 0.7% of the 14,927 um2 of cell area of
the release 1.3 layout (run 13), and add 104 sinks to the clock trees, against 19,479 flops of the
synthesized design (0.5%). In the workload the spare cells draw 0.13 mW, almost
all of it in the flops' clock pins, and the block draws 53.85 mW against
53.7 mW in release 1.2 (run 12).

Metal-only changes
------------------

Once a base is released, its RTL and scripts stay as they are, so that make
rebuilds its database exactly. Its final DEF has one sha256 on every rebuild
at the build's thread count, and the release record keeps it. A change of
function after that is an ECO in three parts.

* A patch in eco/ (RTL, model and bench) that make applies to a copy of the
  frozen sources under build/. The copy's generator rewrites the bench
  cases, and its own design.json points into the copy.
* A layout stage after the base's final stage. flow/tsu/eco_edit.tcl stops
  unless the base's DEF has the recorded sha256, sources the ECO's own edit
  script, which maps the patch's logic onto the nearest free spares, and
  checks that no cell was added, moved, resized or removed. No repair and
  no fill step runs. Only the ECO's own nets are routed
  (flow/tsu/eco_route.tcl): a scratch session read from the edited DEF makes
  every other signal net special, with its wires as special wires, so that
  the router can neither route nor move it, and routes the changed nets on
  M2 to M7. Their wiring is spliced into the edited DEF
  (scripts/def_splice.py). The router's incremental mode would otherwise
  reroute neighbours and clock trunks, which would move the bank clock lead
  and the port registers' arrivals, and no cell could then repair them.
  scripts/def_wiring_compare.py then finds no other net changed, and
  scripts/gds_compare.py names every GDS layer that differs from the base's.
* Sign-off configurations of its own with the same limits, the patched RTL
  and bench, the resynthesized patched RTL for equivalence, and a [frozen]
  table against the base's final DEF, so that only V1 to V6 and M2 to M7
  may change. On the release 2.0 base there is one configuration at each
  period, one including signoff/tsu.limits.toml at 0.943 ns and one
  including signoff/tsu_1200.limits.toml at 0.833 ns, with the same [frozen]
  table and goals, and both must pass. A spare gate wired into a path that
  closed at 0.833 ns can fail there while it passes at 0.943 ns, and no cell
  may be resized to repair it.

The ECO stage's checks are seen to fail on bad inputs made from the final
layout (``make eco-faults``, one of the own checks of ``make signoff``).

Descriptor flags (release 1.3.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3.1 (commit e48cc07, run 14) was the first such change, and its
patch, edit script and configuration stay at that commit. From release 2.0
the flags are part of the RTL, model and bench, and ``first_pending`` is an
ordinary register of the write stage. What follows is how release 1.3.1
built them on the release 1.3 base.

The first ECO sets two descriptor bits that release 1.3 ties low: LAST
(bit 219) on a triangle's last descriptor and FIRST (bit 220) on its first
(interface document, Edge descriptor). LAST is the job's existing last flag
(``seq_job_last``) into the kept ``desc_data[219]`` register. FIRST needs
one bit of state, because the sequencer's job history is shorter than the
plane latency and the next triangle is accepted before the last one's
descriptors leave. ``first_pending`` is set by the pipeline clear (which a
core reset raises) and by a closing descriptor, cleared by any other
descriptor, and loaded into ``desc_data[220]``. Its spare flop has no reset,
so the clear reaches it through D:

::

    next = clear | (load & last) | (~load & first)
         = OAI21(load, first_n, AOI21(load, last, clear))

Here ``load`` is the D of ``desc_valid``, ``last`` is ``seq_job_last[2]``
(its QN inverted) and ``first_n`` is the spare flop's QN. Five spares carry
it, all in clusters c12 and c13, which lie between the sequencer's register
(x = 246 um) and the descriptor registers (x = 343 um), so no new net runs
longer than about 100 um and no spare buffer is needed.

.. list-table:: Spares taken by release 1.3.1
   :header-rows: 1

   * - function
     - spare
   * - LAST, ``desc_data[219].D`` from the QN of ``seq_job_last[2]``
     - ``spare_c12_inv_1``
   * - ``~(load & last | clear)``
     - ``spare_c13_aoi21_0``
   * - next state of ``first_pending``
     - ``spare_c13_oai21_0``
   * - ``first_pending``
     - ``spare_c13_flop_1`` (clk, scan chain kept)
   * - FIRST, ``desc_data[220].D`` from the flop's QN
     - ``spare_c13_inv_0``

The change reroutes 12 nets: the four new ones, the four that gain a pin
(the last flag's QN, the load, the clear and the spare flop's QN), the two
tie nets that the flag registers leave and the two tie-low nets of c12 and
c13.

Speed grade 1.2 GHz (release 2.0)
---------------------------------

Release 2.0 is the same block closed for a faster grade of the raster clock,
``clk`` at 0.833 ns (1.2 GHz) at SS (0.63 V, 100 C), so that it drops into the
channel of the 1.06 GHz part. The outline (479.628 x 94.500 um), the pins and
their places, the seven macros in their row and every interface stay as they
are. It carries the descriptor flags of release 1.3.1 in its RTL and the
spare cells of release 1.3 in its base layers.

.. list-table:: What the grade changes
   :header-rows: 1

   * - item
     - release 1.3
     - release 2.0
   * - layout
     - built with ``clk`` at 0.943 ns
     - built with ``clk`` at 0.833 ns (``PERIOD`` in settings.mk)
   * - sign-off
     - signoff/tsu.toml
     - signoff/tsu.toml with ``PERIOD`` 0.943 and the requirements' limits,
       and signoff/tsu_1200.toml with ``PERIOD`` 0.833 and the grade's
       limits, both on the one layout
   * - port budgets
     - 380, 330 and 470 ps, APB 2.5 ns
     - unchanged in picoseconds, because the neighbours' delays do not
       shrink with our clock
   * - uncertainty, shift
     - 28 ps setup, 8 ps hold (150 ps on ``pclk``), shift at 10 ns
     - unchanged
   * - SRAM power in the drop analysis
     - 5 mW a macro
     - 5 mW in tsu, 5.66 mW in tsu_1200 (5 mW at 1.06 GHz scaled by the
       clock)
   * - power workload
     - ``clk`` at 0.943 ns
     - each configuration runs it with ``clk`` at its own period, since
       sign-off takes power at the SDC's period
   * - cycle targets
     - plane latency 39, read latency 5, 72 and 18 lane-cycles
     - plane latency 40 (at most 46), read latency 5, 72 and 18 lane-cycles,
       ``LANES`` = 2

The functional SDC reads the period from ``PERIOD`` (ns), which the flow sets
and each sign-off configuration sets for its ``func`` mode, so one committed
SDC serves both grades. The bench takes ``+clk_ns`` ahead of the design
file's period, and tsu_1200's power workload passes ``+clk_ns=0.833``. The
port budgets count from the mean clock arrival at the registers, so the tree's
insertion delay costs none of them at either period.

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 meets 0.943 ns with 24.7 ps to spare (run 13), so the same
netlist is about 85 ps short at 0.833 ns. Cell sizing and threshold swaps
cannot give that much within the 25% SLVT share, so the time comes from the
RTL, and only in the ranks and paths that are over the period. The first
trial placement at 0.833 ns (run 15) lists them. Each is fixed at its cause:
more reciprocal stages, the FMA's four stages rebalanced, the stream's valid
taken off the sequencer's job records by a registered decision, and the edge
unit, allocator and read paths cut where they are over. The plane-path ranks
must then lie within 166.6 ps (20% of 0.833 ns) of the slowest.

Latency budget
~~~~~~~~~~~~~~

The plane latency is the schedule's own length, so a stage added on the
dependent chain from the last beat to the first descriptor costs a cycle only
where the schedule has no room for it. The FMA keeps four stages, because
five would move every dependent operation and, by the search of the offset
patterns below, cost six cycles. The job offsets, the slot tables
and the slot registers' hold times (a value read within nine cycles of its
load) are then those of release 1.3.

.. list-table:: Dependent chain to the first descriptor, two lanes
   :header-rows: 1

   * - step
     - release 1.3
     - release 2.0
   * - last beat accepted, first determinant into the reciprocal
     - c0
     - c0
   * - job chosen from the registered ``accepted`` flag
     - (in c0)
     - c0+1
   * - first E job starts
     - c0+1
     - c0+2
   * - reciprocal of the first eye in its output register
     - c0+12 (12 stages)
     - c0+13 (13 stages)
   * - t1 and t2 read it at offset 11
     - c0+12
     - c0+13
   * - first R job starts, two intervals after the first E job
     - c0+19
     - c0+20
   * - last result of the first R job, descriptor and bank write
     - c0+39
     - c0+40

Registering the acceptance adds one cycle, and the reciprocal's 13th stage
fits into that same cycle, because its result is read at a fixed offset of
the E job. With three lanes the same two changes give 37 cycles (was 36).
The latency stays constant, since every triangle's first descriptor still
follows its acceptance by the schedule alone.

The search of the offset patterns (``make schedule``, scripts/schedule_search.py)
takes the E and R jobs' operations as data dependencies, keeps release 1.3's
rules (one offset pattern for both job kinds on both lanes, the first R job
two intervals after the first E job, slot registers read within nine cycles)
and gives the shortest latency for each FMA depth and number of extra
reciprocal cycles. Lane 0 keeps the a values and lane 1 the b values, as in
the slot table.

.. list-table:: Shortest plane latency by the search (two lanes)
   :header-rows: 1

   * - FMA stages
     - extra reciprocal cycles
     - latency
     - one best offset pattern
   * - 4
     - 0
     - 39
     - 0 4 8 10 11 12 14 15 16 (release 1.3's)
   * - 4
     - 1 to 7
     - 40 to 46
     - release 1.3's, shifted by the extra cycles
   * - 4
     - 8
     - 47, over the limit
     - 8 12 16 18 19 20 22 23 24
   * - 5
     - 0
     - 45
     - 4 9 11 14 15 16 17 19 21
   * - 5
     - 1
     - 46
     - 5 10 12 15 16 17 18 20 22
   * - 5
     - 2 or more
     - 47 or more, over the limit
     - 6 11 13 16 17 18 19 21 23 (two extra cycles)

With four FMA stages the latency is 39 plus the reciprocal's extra cycles,
because t1 and t2 cannot read 1/det before offset 11 plus those cycles and
the four weight values need two more offsets after them. Release 2.0's one
extra cycle gives 40, which is what the table above reaches with release
1.3's offsets. Five FMA stages would cost six cycles with no extra
reciprocal cycle, and leave room for one. Without the lane split the search
gives 43, 43, 44, 45 and 46 cycles for five FMA stages and zero to four
extra reciprocal cycles, and a pattern of offsets 0, 5, 6, 12, 13, 16, 17,
19 and 20 at two extra cycles has a schedule only if the first R job reads
two weight values from the lane result register a cycle before the eye
context holds them. We keep the lane split and four FMA stages.

Power
~~~~~

Release 1.3's workload power is 53.85 mW at 0.943 ns (run 13), of which
37.28 mW is the macros (35 mW of it the fixed SRAM estimate) and 1.06 mW
leakage. At 0.833 ns the macros' estimate becomes 39.62 mW (5.66 mW each)
and their clock pins scale with the clock, the cells' dynamic power grows by
the clock ratio (1.132) to about 17.6 mW, and faster repair at the new period
adds cell area. We plan the workload power at no more than 70 mW, about
62 mW plus room for the repair and the added registers. It is an estimate on
the SRAM's typical model. signoff/tsu_1200.toml holds it as a goal. The
release layout draws 61.45 mW at 0.833 ns and 54.49 mW at 0.943 ns with
the clock tree in (run 17).

RTL freeze
~~~~~~~~~~

The RTL of release 2.0 is frozen at commit f464bfd. Placed with ``clk`` at
0.833 ns (run 15), it has -16.3 ps of setup slack at SS after the
placement's repair, every plane-path rank lies within 60.3 ps of the
slowest (688.8 ps), 10.7% of the cells are SLVT, and the placed workload
power is 56.59 mW without the clock tree.

Synthesis gives 84,991 cells (release 1.3: 79,760), of which about 4,600
came with the fixes of the edge unit, attribute subtractors, allocator and
region sets. Two lanes stay, because two still come nearest to the planned
52,000 cells. The outline stays fixed, so the cells and macros take 54.5% of
it at synthesis (flops as scan flops) instead of 53%, and 56.9% after the
placement's repair.

At 0.833 ns the unchanged port budgets leave less of the cycle inside the
block: 425 ps from a stream input to its first register, 475 ps from the
last register to a descriptor output and 335 ps on each side of the read
ports, after 28 ps of uncertainty.

After the freeze
~~~~~~~~~~~~~~~~

One change followed the freeze, for the worst path of run 15's placement,
``rdet[0]`` to lane 1's first FMA stage (-16.3 ps). The reciprocal now loads
its rounded result into ``rdet`` and into one copy for each lane that reads
it (``rdet_lane``, two with two lanes and one with three), all on the same
gated clock. Each lane's b operand takes its own copy, and ``rdet`` keeps
the eye context's two captures. The copies are clones of one broadcast
signal, so the fanout report merges them back into ``rdet`` for the slack
before cloning. No cycle changes.

Placed, the worst rdet path went from -16.3 to +43.7 ps (run 16). On the
routed layout the copies have +189.6 ps and the block +31.6 ps of setup at
0.833 ns, and both sign-off configurations pass (run 17). The positions'
FP32 conversion stays in the context's load path, since after routing it is
not among the worst paths.

Compact derivative (release 2.1)
--------------------------------

Release 2.1 adds a second layout of release 2.0's netlist for a GPU
floorplan that gives the setup unit a shorter channel. Both layouts share
the RTL, model, bench, constraints and interfaces. The pins
stand on the same edges in the same order along each edge, and the seven
macros stand in one row along the north edge, in the same order and
orientations. The layout is the variant ``compact`` of the flow
(``make VARIANT=compact``), built in build/compact, and signed off by
signoff/tsu_compact.toml: the grade's limits (``clk`` 0.833 ns, 5.66 mW a
SRAM) with the die at most 40,000 um2. Both layouts are built from the same
tree.

Outline
~~~~~~~

The outline step counts release 2.0's synthesized cells with every flop as
its scan flop and adds the macros' Liberty area, and sizes the core at 64%
of that with an aspect of 5:1:

.. list-table:: Outline of the compact derivative (synthesis of RTL 768ef69)
   :header-rows: 1

   * - item
     - value
   * - standard cells, flops as SDFHx1
     - 84,892 cells, 14,088.8 um2
   * - seven fakeram7_64x256 (Liberty area)
     - 10,621.9 um2
   * - core at 64%
     - 38,610.5 um2
   * - die
     - 438.696 x 88.020 um, 38,614.0 um2 (release 2.0: 45,325 um2)
   * - rows, sites
     - 326 rows, 8,124 sites a row
   * - aspect
     - 4.98
   * - macro row
     - bottom edge at 41.040 um (19 x 2.16 um, row 152), top 0.18 um under
       the north edge

The height is the largest row count whose macro row lies on a row, on a
multiple of 2.16 um (so that every M4 macro pin is on its track) and less
than a row below the north edge; the width then takes up the area. The
outline is held in flow/tsu/outline_compact.mk beside release 2.0's.

Floorplan
~~~~~~~~~

The macros keep release 2.0's row: bank 0 alone in R0, then three mirrored
pairs (MY beside R0) that share a pin channel each. Between the west end and
the east edge (353.7 um), the seven macros take 7 x 33.25 = 232.75 um, and
the two sites kept between the macros of each pair and the snapping to
sites about 0.7 um more, which leaves 120.2 um for the four channels.

Three trials (run 18) placed and globally routed the variant with a west
end of 70, 85 and 95 um. The 85 um west end was chosen: it had the best
timing before the placement's repair and met the period after it, kept the
west end's density below 77%, and left channels wide enough that the
router's heat map had few full cells in them.

.. list-table:: Floorplan, worked
   :header-rows: 1

   * - item
     - compact
     - release 2.0's outline
   * - west end
     - 85 um x 88.02 um = 7,481.7 um2
     - 85 um x 94.5 um = 8,032.5 um2
   * - macro channels (4)
     - 30.06 um each: 85.0 to 115.1, 181.7 to 211.8, 278.4 to 308.5,
       375.1 to 405.2 um
     - 40.3 um each
   * - band under the macros, below their 2 um halo
     - 353.696 x 39.04 um = 13,808.3 um2
     - 394.628 x 45.52 um = 17,963.5 um2
   * - rows open to logic (west end and band)
     - 21,290.0 um2
     - 25,996.0 um2
   * - final cells (tree, repair and hold buffers, spares)
     - 15,452.2 um2 (run 21)
     - 15,575.8 um2 (run 21)
   * - density over the rows open to logic
     - 72.6%
     - 59.9%
   * - utilization over the core (cells, taps and macros)
     - 68.5%
     - 58.7%

The floorplan check holds the utilization over the core within 3 points
below and 8 above the variant's own target of 64%, and release 2.0's to its
53%.

Pins
~~~~

The pin placer orders pins by connectivity, so a new floorplan or a new
netlist would move them. Every layout instead reads release 2.0's pin table
(flow/tsu/pins_2_0.txt, written by scripts/pin_order.py from release 2.0's
final DEF) and keeps each pin's edge, layer and order. On release 2.0's
outline the map below is the identity, and each pin stands where release 2.0
has it, which ``make check-pin-table`` compares on that layout's final DEF. Along the north and south edges a pin's place
is mapped piecewise linearly between the west end and both edges of each
macro, so a pin stays under the same part of the same bank or channel; along
the west edge it is scaled with the height. The pins are then set on their
layer's tracks in order, at least four tracks (0.192 um) apart, and clear of
the grid's M5 straps by the spacing that the layer's table asks beside a
0.12 um strap (72 nm).

.. list-table:: Pins of the compact derivative (final DEF of run 21)
   :header-rows: 1

   * - edge
     - pins
     - layer
     - from (um)
     - to (um)
     - release 2.0, from and to (um)
   * - west
     - 260 ``in_*``
     - M4
     - 3.996
     - 85.116
     - 4.284 to 90.684
   * - south
     - 797: ``desc_*``, ``rd0_*``, ``rd1_*``, ``clk``, ``rst_n``
     - M5
     - 85.116
     - 386.268
     - 85.116 to 419.964
   * - north
     - 101: ``apb_*``, ``pclk``, ``presetn``, ``scan_*``
     - M5
     - 1.020
     - 82.812
     - 1.020 to 82.812

``clk`` and ``rst_n`` stand at 215.4 and 223.3 um, within 5 um of the
centre (219.3 um). At four tracks the south pins need 153 um; they take
301.2 um because they stay under their banks. The floorplan check compares
the pin order by edge of the variant's abstract with release 2.0's
(``make check-pin-order``) and is seen to fail on a copy of the abstract
with one neighbouring pair swapped on each edge (``make
check-pin-order-bad``).

Settings of the variant
~~~~~~~~~~~~~~~~~~~~~~~

Every setting that differs from release 2.0's layout is a variable in
flow/tsu/compact.mk: the build folder, the outline file, the 64%
utilization target, and the ECO stage's extra electrical
repair with ``scan_mode`` freed from its case analysis. That repair is
needed because the inverted ``scan_mode`` net, constant in both modes, is
left alone by the repair, and in the variant it reached 0.347 ns at 13 pins
against the 0.32 ns slew limit (run 19). Release 2.0's outline keeps every
default, and ``make check-base-def`` holds its final DEF to the sha256 of
its release record.

Drop
~~~~

The same power in 85% of the area was expected to raise release 2.0's
12.5 mV drop towards 14.6 mV, 2.3% of the SS supply of 0.63 V. The ir check
of signoff/tsu_compact.toml (run 21, 61.16 mW with 5.66 mW for each SRAM)
gives 12.0 mV on VDD, 1.71% of the check's 0.70 V and 1.90% of 0.63 V, and
11.1 mV on VSS. The worst pins lie in the band under the macros, where
those of release 2.0's outline lie in the macro row:

.. list-table:: Worst static drop by region (run 21, scripts/ir_regions.py)
   :header-rows: 1

   * - region
     - VDD (mV, % of 0.63 V)
     - VSS (mV, % of 0.63 V)
     - release 2.0's outline, VDD (tsu_1200)
   * - west end
     - 3.7, 0.58%
     - 3.4, 0.55%
     - 3.5, 0.56%
   * - band under the macros
     - 12.0, 1.90%
     - 11.1, 1.76%
     - 10.1, 1.60%
   * - macro row
     - 10.9, 1.73%
     - 9.5, 1.50%
     - 12.5, 1.98%

The area scaling overestimated the rise; why was not analysed. Even taken
at 0.63 V, the band keeps 1.1 points of the 3% limit.

Internal interfaces
-------------------

These signals join the units in ``tsu``. All are in the core clock domain
unless the table says otherwise.

.. list-table:: Common signals
   :header-rows: 1

   * - signal
     - meaning
   * - ``rst``
     - internal synchronous core reset from ``tsu_core_reset`` (the banks'
       read pipeline and the register sets)
   * - ``quiesce``
     - high while a core reset is seen or drains: every ready is low; the
       input stage and plane path are cleared by ``quiesce | rst``
   * - ``prst``
     - internal APB reset (pclk domain)
   * - ``scan_en``
     - test enable of every clock gate, and SRAM chip-enable hold-off

.. list-table:: Arithmetic units
   :header-rows: 1

   * - unit
     - ports
     - timing
   * - ``tsu_fma``
     - ``a``, ``b``, ``c``, ``result_next``
     - operands in cycle t, ``result_next`` (the fourth stage's logic) in
       t+3, the lane's result register in t+4
   * - ``tsu_recip``
     - ``det[34:0]``, ``det_load``, ``det_valid``, ``rdet[31:0]``,
       ``result_valid``
     - one determinant a cycle, result in its output register 12 cycles
       later and marked by ``result_valid``
   * - ``tsu_fp_sub``
     - ``a``, ``b``, ``result``
     - operands from registers in cycle t, registered result in t+3

.. list-table:: Field layouts
   :header-rows: 1

   * - field
     - layout
   * - region bounds (one set and eye, 128 bits)
     - col0 to col3, then row0 to row3, 16 bits each, col0 lowest
   * - region parameters (one set and eye, 384 bits)
     - sx0 to sx2, ox0 to ox2, sy0 to sy2, oy0 to oy2, 32 bits each, sx0
       lowest
   * - ``region_bounds[511:0]``, ``region_params[1535:0]``
     - four groups, index set*2 + eye
   * - ``held_set[1023:0]``
     - eye e in bits e*512 + 511 to e*512: bounds in the low 128 bits,
       parameters above
   * - edges of one eye (201 bits)
     - descriptor bits 200:0
   * - triangle constants of one eye (448 bits)
     - x0, y0, z0, q0, dx1, dy1, dx2, dy2, d1z, d2z, d1q, d2q, q1, q2, FP32,
       x0 lowest

.. list-table:: Signals between units
   :header-rows: 1

   * - from
     - to
     - signals
     - rule
   * - register sets
     - input stage, plane path
     - ``set_valid``, ``current_set``, ``commit_pending``, ``target_free``,
       ``region_bounds``, ``region_params``
     - ``target_free`` when set ~current_set has no triangle in flight
   * - input stage
     - register sets
     - ``apply_commit``, ``open_triangle``, ``input_close``,
       ``input_close_set``
     - apply and open never in one cycle; close for a triangle dropped
       after it was opened
   * - plane path
     - register sets
     - ``plane_close``, ``plane_close_set``
     - at a triangle's last descriptor; both closes may come in one cycle
   * - input stage
     - plane path
     - ``accept``, ``tri_kept``, ``tri_first_eye``, ``tri_mask0/1``,
       ``tri_tag``, ``tri_set``, ``tri_edges0/1``, ``tri_det_negative``,
       ``tri_const0/1``, ``det_first``
     - valid in c0, the cycle the last beat is accepted, and held in c0+1;
       ``det_second`` valid in c0+1, ``tri_tag`` in c0+1 only
   * - input stage
     - plane path
     - ``accepted``
     - high in c0+1 after an ``accept`` in c0
   * - plane path
     - input stage
     - ``accept_slot_next``
     - high in cycle t when a last beat accepted in t+1 can start its first
       job in t+3
   * - plane path, allocator
     - each other
     - ``entry_take[1:0]``, ``entry_next0/1``
     - one take per R job start; takes of one eye at least one job
       interval apart
   * - plane path
     - banks
     - ``eye_write[1:0]``, ``eye_write_entry0/1``, ``eye_write_data0/1``
     - request in the cycle before the write edge, data valid in the next
       cycle
   * - attribute unit
     - banks
     - ``shared_write``, ``shared_write_tag``, ``shared_write_data``
     - request in c0+5, data valid in c0+6
   * - banks
     - allocator
     - ``release_valid[1:0]``, ``release_bank0/1``, ``release_index0/1``
     - in the grant cycle of the read
   * - allocator, banks
     - register sets
     - ``release_error[1:0]``, ``bank7_error[1:0]``
     - one pulse per ignored release or bank-7 request
   * - APB registers (pclk)
     - register sets
     - ``commit_req``, ``held_set``, ``status_req``
     - ``held_set`` unchanged while the request or its acknowledgement is
       high
   * - register sets
     - APB registers (pclk)
     - ``commit_ack``, ``status_ack``, ``status_data``
     - ``status_data`` = {set_valid, release_errors}, loaded only on a new
       request level
