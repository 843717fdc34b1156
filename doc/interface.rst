Fibrolite-TSU interface
=======================

Fibrolite-TSU takes each triangle once for both eyes from primitive assembly,
forms the edge equations and FP32 planes of every eye-region that the triangle
covers, writes them into its banks and sends one edge descriptor per
eye-region to the rasterizer. The interpolators read the banks through two
read ports. Software programs the foveation regions over APB.

This document gives everything that is seen at the ports and registers. Cycle
numbers count core clock (``clk``) rising edges. "Accepted in cycle t" means
that valid and ready were both high in cycle t, so the transfer is sampled at
the edge that ends cycle t. Only such a cycle transfers: ``in_valid`` and
``rdK_req_valid`` may fall, and their data change, before the transfer is
accepted.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.06 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - clk
     - input stream handshake
   * - ``in_first``
     - in
     - 1
     - clk
     - marks beat 0 of every triangle
   * - ``in_frame``
     - in
     - 1
     - clk
     - with ``in_first``: the triangle opens a new frame (frame token)
   * - ``in_data``
     - in
     - 256
     - clk
     - beat data
   * - ``desc_valid``
     - out
     - 1
     - clk
     - one edge descriptor this cycle
   * - ``desc_data``
     - out
     - 256
     - clk
     - edge descriptor
   * - ``rdK_req_valid``, ``rdK_req_ready``
     - in, out
     - 1, 1
     - clk
     - read request handshake, K = 0, 1
   * - ``rdK_req_bank``
     - in
     - 3
     - clk
     - macro: 0 to 2 shared, 3 and 4 eye 0, 5 and 6 eye 1
   * - ``rdK_req_entry``
     - in
     - 6
     - clk
     - shared tag (banks 0 to 2) or eye-bank entry (banks 3 to 6)
   * - ``rdK_req_release``
     - in
     - 1
     - clk
     - free the resource after this read
   * - ``rdK_rsp_valid``
     - out
     - 1
     - clk
     - read data this cycle
   * - ``rdK_rsp_data``
     - out
     - 256
     - clk
     - read data
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, word aligned
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - pclk
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - pclk
     - APB response
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - scan test mode: internal resets held inactive
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chains 0 to 6 on ``clk``, chain 7 on ``pclk``

Outputs change only on their own clock edge. In functional use ``scan_en`` and
``scan_mode`` are low.

Input stream
------------

A triangle is six beats. Vertex v (0 to 2) takes beats 2v and 2v+1.

.. list-table:: Position beat (2v)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - eye 0 x, signed 12.4 fixed point
   * - 31:16
     - eye 0 y, signed 12.4
   * - 63:32
     - eye 0 z, FP32
   * - 95:64
     - eye 0 1/w, FP32
   * - 111:96
     - eye 1 x
   * - 127:112
     - eye 1 y
   * - 159:128
     - eye 1 z
   * - 191:160
     - eye 1 1/w
   * - 255:192
     - reserved, ignored

Beat 2v+1 carries the vertex's eight shared attributes, attribute k in bits
32k+31 to 32k.

``in_first`` must be high on beat 0 of every triangle and low on the others.
``in_frame`` is read only on a beat with ``in_first``. A beat with
``in_first`` always starts a new triangle: if the previous triangle is
incomplete, its beats are discarded. A beat without ``in_first`` is accepted
and discarded while no triangle is open (after a reset, for example).

``in_ready`` is a registered output. Beats 0 to 4 are accepted as they come,
with ``in_ready`` high, except after a beat 0 with ``in_frame`` while a
commit is pending: beat 1 then waits for at least one cycle, in which the
commit is copied, and for as long as the target register set still has
triangles in flight (see Register sets). ``in_ready`` then rises for beat 1 in the
later of cycles b0+2 and X+2, where b0 is the cycle of beat 0 and X that of
the last descriptor of the target set's triangles. Beat 5, the last beat, is
held (``in_ready`` low) until the triangle's coverage is known and, for a
triangle that covers anything, its shared tag, its eye-bank entries and its
lane time are reserved. Nothing after the last beat ever waits.

Triangle processing
-------------------

Each eye of a triangle is processed alone:

1. The edge equations of edge k (k = 0, 1, 2, from vertex j = k+1 to vertex
   m = k+2, modulo 3) are ``A = y_j - y_m``, ``B = x_m - x_j`` and
   ``C = x_j*y_m - x_m*y_j``, exact integers in fixed-point units (17, 17 and
   33 bits). The determinant is ``det = (x1-x0)*(y2-y0) - (x2-x0)*(y1-y0)``
   (35 bits), which equals C0 + C1 + C2.
2. The eye is dropped if ``det`` is zero or if it covers no region.
3. Coverage. Region (r, c) of the eye's register set spans
   ``col[c] <= x < col[c+1]`` and ``row[r] <= y < row[r+1]`` (12.4 values),
   with region number 3r + c. Let the bounding box be
   ``[xmin, xmax] x [ymin, ymax]`` over the three vertices. Region (r, c)
   overlaps the box when ``col[c] < col[c+1]``, ``row[r] < row[r+1]``,
   ``col[c] <= xmax``, ``col[c+1] > xmin``, ``row[r] <= ymax`` and
   ``row[r+1] > ymin``. Its clipped corners are x in
   ``{max(col[c], xmin), min(col[c+1] - 1, xmax)}`` and y in
   ``{max(row[r], ymin), min(row[r+1] - 1, ymax)}``, where ``col[c+1] - 1``
   is the last 12.4 position inside the region. An overlapping region is
   covered unless, for some edge k, ``s*(A_k*x + B_k*y + C_k) < 0`` at all
   four clipped corners, where s is the sign of ``det``. The test is
   conservative: a covered region may still contain no pixel of the
   triangle. For example, with column and row edges 0, 600, 1400 and 2000
   pixels (times 16 in 12.4), the triangle (0,0), (2000,0), (2000,2000)
   covers regions 0, 1, 2, 4, 5 and 8, not the nine of its bounding box.
   Regions 3 and 7 touch the triangle only at the corner (600,600) or
   (1400,1400), which lies outside them.
4. An eye that is not dropped is a kept eye. The first kept eye (eye 0 if it
   is kept) takes the first-eye slots of the schedule, so the first
   descriptor always leaves at the same latency.
5. A triangle with no kept eye reserves nothing and produces nothing.

For each kept eye the unit computes four planes: z, 1/w (q) and two
perspective weights (w1 = q1 times barycentric 1, w2 = q2 times barycentric
2). Every operation is one FP32 fused multiply-add ``fma(a, b, c)``,
round-to-nearest-even with one rounding, with subnormal inputs flushed to
zero (sign kept), results flushed to a signed zero when the result, rounded to
24 bits as if the exponent range were unbounded, is below 2^-126 in magnitude
(so 2^-126 - 2^-150 is flushed), canonical NaN 0x7FC00000 for every NaN
result, and IEEE rules for infinities and the sign of an exact zero. Subtraction is
``sub(a, b) = fma(1.0, a, -b)``. Position values enter as exact FP32 numbers
(x/16). All constants below are exact.

.. list-table:: Per-eye operations (E), in the order the model fixes
   :header-rows: 1

   * - value
     - operation
   * - dx1, dy1, dx2, dy2
     - (x1-x0)/16, (y1-y0)/16, (x2-x0)/16, (y2-y0)/16, exact FP32
   * - d1z, d2z, d1q, d2q
     - sub(z1, z0), sub(z2, z0), sub(q1, q0), sub(q2, q0)
   * - rdet
     - RN(256/det), correctly rounded from the exact integer
   * - mza, nza, az
     - fma(d2z, dy1, -0), fma(d1z, dy2, -mza), fma(nza, rdet, -0)
   * - mzb, nzb, bz
     - fma(d1z, dx2, -0), fma(d2z, dx1, -mzb), fma(nzb, rdet, -0)
   * - mqa, nqa, aq
     - fma(d2q, dy1, -0), fma(d1q, dy2, -mqa), fma(nqa, rdet, -0)
   * - mqb, nqb, bq
     - fma(d1q, dx2, -0), fma(d2q, dx1, -mqb), fma(nqb, rdet, -0)
   * - t1, aw1, bw1
     - fma(q1, rdet, -0), fma(t1, dy2, -0), fma(t1, -dx2, -0)
   * - t2, aw2, bw2
     - fma(q2, rdet, -0), fma(t2, -dy1, -0), fma(t2, dx1, -0)

For every covered region, with the region's column scale and offset (sx, ox)
and row scale and offset (sy, oy), the region coordinates are
``x = ox + sx*u`` and ``y = oy + sy*w``:

.. list-table:: Per-eye-region operations (R)
   :header-rows: 1

   * - value
     - operation
   * - offx, offy
     - fma(x0, -1.0, ox), fma(y0, -1.0, oy)
   * - p of each plane
     - fma(a, offx, v0), with v0 = z0, q0, -0, -0 for z, q, w1, w2
   * - c' of each plane
     - fma(b, offy, p)
   * - a', b' of each plane
     - fma(a, sx, -0), fma(b, sy, -0)

A per-eye step is 18 operations and a per-eye-region step 18 more. The shared
deltas are ``d1k = sub(v1k, v0k)`` and ``d2k = sub(v2k, v0k)`` for the eight
attributes.

Edge descriptor
---------------

Every covered eye-region of a kept eye sends one descriptor:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 16:0, 33:17, 66:34
     - A0, B0, C0 (two's complement)
   * - 83:67, 100:84, 133:101
     - A1, B1, C1
   * - 150:134, 167:151, 200:168
     - A2, B2, C2
   * - 201
     - eye
   * - 205:202
     - region, 0 to 8
   * - 211:206
     - eye-bank entry
   * - 217:212
     - shared tag
   * - 218
     - 1 when det is negative
   * - 219
     - LAST, 1 on the triangle's last descriptor (from release 1.3.1)
   * - 220
     - FIRST, 1 on the triangle's first descriptor (from release 1.3.1)
   * - 255:221
     - zero

Descriptors leave in triangle order. Within a triangle the first kept eye's
regions leave first, in ascending region number, then the other eye's.

**Flags.** From release 1.3.1 the rasterizer can find triangle boundaries in
the descriptor stream itself. LAST is set on the last descriptor of a triangle
and FIRST on its first, so a triangle with one descriptor has both. For
example, a stereo triangle that covers regions 4 and 5 in eye 0 and region 4
in eye 1 sends three descriptors, flagged FIRST, neither and LAST. A triangle
with no kept eye sends nothing and leaves the flags of its neighbours alone.
After a core reset the next descriptor has FIRST, even when the reset cut a
triangle short after its first descriptor. The flags are defined only with
``desc_valid``. Release 1.3 and earlier keep bits 220:219 at zero.

**Plane latency.** The first descriptor of a triangle is valid a fixed number
of cycles after the cycle in which its last beat was accepted, the same for
every triangle. Its eye-bank entry is written at the clock edge that ends the
descriptor's cycle, and the triangle's shared entry earlier, so a read
accepted in the descriptor's cycle or later returns the new entry. The latency
and the spacing of descriptors follow the lane count (``LANES``, 2 by
default):

.. list-table::
   :header-rows: 1

   * - LANES
     - plane latency
     - descriptors at most
     - stereo triangle, one region per eye
     - each further eye-region
   * - 2
     - 40 cycles
     - one every 9 cycles
     - 36 cycles
     - 9 cycles
   * - 3
     - 37 cycles
     - one every 6 cycles
     - 24 cycles
     - 6 cycles

At full input rate, triangles with no kept eye are accepted no more than 18
cycles apart, unless beat 1 of a frame token waits for its commit.

Banks
-----

.. list-table:: Eye-bank entry (512 bits; bits 255:0 in macro 3 or 5, 511:256 in macro 4 or 6)
   :header-rows: 1

   * - bits
     - field
   * - 95:0
     - z plane a', b', c' (32 bits each, a' lowest)
   * - 191:96
     - 1/w plane a', b', c'
   * - 287:192
     - w1 plane a', b', c'
   * - 383:288
     - w2 plane a', b', c'
   * - 399:384, 415:400
     - scissor col[c], col[c+1]
   * - 431:416, 447:432
     - scissor row[r], row[r+1]
   * - 453:448
     - shared tag
   * - 457:454
     - region
   * - 511:458
     - zero

.. list-table:: Shared entry (768 bits, one word per macro)
   :header-rows: 1

   * - macro
     - contents
   * - 0
     - the eight attributes of vertex 0, as received
   * - 1
     - d1k = sub(v1k, v0k), attribute k in bits 32k+31 to 32k
   * - 2
     - d2k = sub(v2k, v0k)

Read ports
----------

A request names one macro and one entry. A request accepted in cycle t
returns ``rdK_rsp_valid`` and the word in cycle t+5 when it meets no bank
conflict. Responses of one port return in request order and cannot be
stalled. ``rdK_req_ready`` is a registered output. Outside a core reset it is
high in every cycle that begins with at most one request held in the port,
so a port takes a request every cycle while its requests are granted.

A bank conflict is another access to the same macro in the cycle in which the
request is arbitrated (cycle t+1): a bank write, which always wins, or the
other port's request. Bank writes are arbitrated two cycles before the write
shows: the eye-bank write of a descriptor valid in cycle d in cycle d-1, and
the shared write of a triangle whose last beat was accepted in cycle c0 in
cycle c0+5. Between the two ports one turn bit decides every read-read
conflict in a cycle: port 0 wins while it is low, which it is after reset,
and it flips after every cycle with a read-read conflict that no write
decided. A request that loses stays at the head of its port and is
arbitrated again in the next cycle, and the requests behind it wait, so each
lost conflict delays that response and every later response of its port by
one cycle. A request of bank 7 is accepted, returns zero data at the normal
latency and counts as one error, whether or not its release bit is set.

**Release.** ``rdK_req_release`` frees a resource after the read. On banks 3
to 6 it frees that eye's entry. On banks 0 to 2 it lowers the shared tag's
count by one; the tag is free when the count reaches zero. The count is loaded
with the triangle's number of covered eye-regions when the tag is reserved.
A reader sends exactly one eye-bank release and one shared-bank release per
descriptor, each with its last read of that bank. A release takes effect when
its request is arbitrated. A release of a free entry, or of a tag whose count
is zero, is ignored and counted in ``RELEASE_ERRORS``. Two releases of one
resource in one cycle (one on each port) count as two releases.

**Macro enables.** A macro is enabled only in the cycles in which it is
accessed. Its chip enable is high in the cycle of a bank write of that macro
or of a granted read of it, and low in every other cycle, because an idle
access costs power and counts in the supply drop. The macro samples its
enable, write enable and address at the edge that ends that cycle. Bank 7
has no macro, so its requests enable nothing. In scan shift every chip
enable is held off (see Test mode).

.. list-table:: Macro access cycles
   :header-rows: 1

   * - access
     - macros
     - enabled in cycle
     - write enable
     - address
   * - eye-bank write of a descriptor valid in cycle d
     - 3 and 4 (eye 0), 5 and 6 (eye 1)
     - d
     - high
     - eye-bank entry
   * - shared write of a triangle whose last beat was accepted in cycle c0
     - 0, 1 and 2
     - c0+6
     - high
     - shared tag
   * - read whose response is valid in cycle r
     - the requested macro
     - r-3 (one cycle after its grant)
     - low
     - requested entry

A core reset may cut a write short. From the cycle before ``rst_n`` falls to
six cycles after, a bank write of a descriptor or triangle that the reset
voids may or may not take place. Reads accepted before the reset are still
made, each in the cycle given above.

**Allocation.** A triangle reserves the lowest free shared tag and, for each
kept eye, as many entries as it covers regions. Entries are taken in ascending
order of free index at the time each eye-region's computation starts. Readers
must not rely on particular numbers: the descriptor names them.

Register sets
-------------

Each eye has a region set: four column edges, four row edges (signed 12.4,
bits 15:0 of their registers), and per column and per row a scale and an
offset (FP32).
Software writes shadow registers and commits them with ``CTRL.COMMIT``. The
APB side then holds a copy of the shadows, unchanged until the core has taken
it, so software can go on writing the shadows. The core keeps two active sets.
At the next beat 0 with ``in_frame`` while a commit is pending, the core
copies the held set into the active set that is not current, makes it current
and acknowledges; if that set still has triangles in flight, the copy waits
until it has none. The triangle's beat 1 is not accepted before the cycle
after the copy. A commit that
arrives at the core after a frame's beat 0 waits for the next frame token. A triangle uses the set that is current
at its beat 0 until its last descriptor, except that the triangle of a frame
token that applies a commit uses the new set. If ``presetn`` withdraws the
request before the copy is made, no copy is made, the frame token's triangle
uses the current set, and ``in_ready`` rises for beat 1 within 3 pclk and 5
clk cycles of the pin falling.

After a core reset neither set is valid, and triangles are accepted and
dropped (no reservation, no descriptor) until a commit has been applied at a
frame token. ``STATUS.SET_VALID`` shows this.

.. list-table:: APB registers (32-bit, word addresses; E = 0x100 for eye 0, 0x180 for eye 1)
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x000
     - CTRL
     - W
     - bit 0 COMMIT: writing 1 commits the shadows and writing 0 does nothing;
       reads 0
   * - 0x004
     - STATUS
     - R
     - bit 0 COMMIT_BUSY, bit 1 SET_VALID; bits 31:2 read as zero
   * - 0x008
     - RELEASE_ERRORS
     - R
     - ignored releases and bank-7 requests since the core reset, 16 bits,
       saturating; bits 31:16 read as zero
   * - E+0x00 to E+0x0C
     - COL0 to COL3
     - RW
     - column edges, signed 12.4 in bits 15:0; bits 31:16 read as zero
   * - E+0x10 to E+0x1C
     - ROW0 to ROW3
     - RW
     - row edges, signed 12.4
   * - E+0x20 to E+0x28
     - SX0 to SX2
     - RW
     - column scales, FP32
   * - E+0x30 to E+0x38
     - OX0 to OX2
     - RW
     - column offsets
   * - E+0x40 to E+0x48
     - SY0 to SY2
     - RW
     - row scales
   * - E+0x50 to E+0x58
     - OY0 to OY2
     - RW
     - row offsets

Shadow registers reset to zero on ``presetn``. Every access completes in its
access phase (``apb_pready`` high) except while the APB side is in reset, when
``apb_pready`` is low. ``apb_pslverr`` is high for an address that is not
listed, a write to STATUS or RELEASE_ERRORS, and a COMMIT while COMMIT_BUSY is
set; such writes change nothing. COMMIT_BUSY is set by COMMIT and clears when
the core's acknowledgement has returned, which is at least one frame token
later and at most 8 pclk cycles after the copy. A commit is pending at the
core no later than 2 pclk cycles and then 4 clk cycles after the access phase
of the COMMIT write, and a beat 0 with ``in_frame`` accepted after that
applies it. STATUS and RELEASE_ERRORS reach the APB side within 20 pclk cycles
of a change.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 4 clk cycles, 26 at power-up
     - Within 3 cycles of the pin falling the core drops ``in_ready`` and
       ``rdK_req_ready`` and clears the input stage, the plane path and the
       allocator (every tag and entry free), so no descriptor leaves after
       that. It returns the responses of every read already accepted, then
       clears the read pipeline, both register sets (invalid) and the
       status counts. The readies rise again at most 28 cycles
       after the pin fell or 4 cycles after it rose, whichever is later.
       After the reset, beats are dropped until one with ``in_first``.
   * - ``presetn``
     - 4 pclk cycles
     - The APB side drops ``apb_pready`` within 3 pclk cycles, resets the
       shadow registers to zero and withdraws a pending commit that the
       core has not applied. The held copy is never reset. ``apb_pready``
       rises at most 4 pclk cycles after the pin rises, and COMMIT_BUSY is
       clear when it rises. The APB side's copy of the status is not reset
       either, so STATUS and RELEASE_ERRORS keep showing the core's values
       within 20 pclk cycles of a change.

A reset held for n cycles has its pin low at n consecutive rising edges of
its own clock. A core reset of the minimum length drains for the same 20
cycles as a long one, so the pin may rise while responses are still being
returned.

At power-up ``rst_n`` must be held for 26 cycles of a running ``clk``, because
the core reset sequence keeps a history of the request rather than a reset of
its own. Until that first reset has ended (the readies rise), the read ports'
responses, like every other output, are undefined: the read pipeline drains
whatever state it powered up with. A reset of one domain alone leaves the
other running. A core reset with a commit pending on the APB side is followed
by that commit being applied at the next frame token. A commit that the core
applied before the reset is lost with the active sets, and COMMIT_BUSY still
clears, so software commits again. A frame token accepted after ``rst_n``
falls but before ``in_ready`` falls can still apply a pending commit, which
the reset then loses (COMMIT_BUSY clears and SET_VALID is low after the
reset). An APB reset never changes an active set, because the core applies a
commit only while the request is present, and the held copy never changes
while a request is present.

A core reset voids every descriptor sent before it. The rasterizer and
interpolators are reset with the core (they share ``rst_n`` in the raster
pipe) and must send no read or release for such descriptors afterwards:
after a reset, entries and tags are handed out again from the lowest number,
so a stale release could free a new triangle's entry, which the unit cannot
detect.

Test mode
---------

In scan shift (``scan_en`` high) every SRAM chip enable is held off and every
clock gate is open. In ``scan_mode`` the internal resets are held inactive.
