FMA ranks at 0.833 ns
=====================

The FMA has four stages between its operand selects and the lane result
register, and with clk at 0.833 ns they were out of balance. In the trial
placement of 7c2e4d7 (``make place``, stage report after the placement's
setup repair) ``fma_2`` was the slowest rank of the plane path at 788.3 ps and
``fma_1`` reached 743.7 ps, while ``fma_3`` and the lane results sat at 640.8
and 659.9 ps. The two lane-to-same-lane groups were the worst failing groups
(-63.6 and -51.3 ps).

Cause and fix
-------------

Stage 2 ran three carry-save levels and then a 26-bit carry-propagate add with
a carry-in, and synthesis built that add as a near-ripple chain of majority
gates. The worst path went from ``st1_addend[3]`` through the tree to
``st2_low_sum[25]``, and the add alone took more than 450 ps of it. Stage 2 now
adds five 15-bit segments, each with and without a carry into it, and stage 3
joins them with a four-step carry chain in front of the select that it
already had. The low segment's carry-in goes into bit 0 of the carry row,
which the tree leaves at zero, so that segment is a plain two-input add.

Stage 1's worst path ran from the operand registers through the exponent
subtraction, the clamp of the shift distance and the 7-level shifter into
``st1_addend``. The shifter now takes the low distance bits as the
subtraction gives them, and the two clamps (no shift, and a distance of 74 or
more) select after it. Every result is the same as before, because a distance of
74 or more still gives an empty window and c's sticky bit.

Results
-------

Trial placements at 0.833 ns, 8 threads. "Stage 1" and "segments" are trials
with one of the two changes alone, and "both" is 98dacd6. Rank figures are
the stage report's, in ps after repair.

==================  ==========  ==========  ==========  ==========
figure                 7c2e4d7     stage 1    segments        both
==================  ==========  ==========  ==========  ==========
``fma_1``                743.7       710.0       691.3       655.5
``fma_2``                788.3       712.4       716.6       686.3
``fma_3``                640.8       677.3       682.2       669.2
``lane_results``         659.9       653.9       643.5       615.1
``gather``               659.0       661.2       654.4       615.3
slowest rank             788.3       742.5       719.0       703.8
WNS before repair       -206.0      -210.2      -197.2      -107.2
TNS before repair      -76,222     -76,942     -38,672     -28,007
WNS after repair         -63.6       -24.3       -14.6         0.0
TNS after repair        -6,053      -1,245         -58           0
SLVT share               11.7%       13.4%       15.2%       16.3%
==================  ==========  ==========  ==========  ==========

With both changes every FMA rank lies between 615 and 687 ps, within 89 ps of
the slowest rank (``recip_07``, 703.8 ps), and the placement has no failing
endpoint after repair. Before repair the worst FMA endpoints are stage 1's
(``st1_row[0][32]`` at -103.5 ps and ``st1_carry_in``, which waits for the
sticky bit after the shifter, at -95.9 ps).

Ranks whose logic did not change moved by up to 76 ps between these trials
(``fma_2`` in the stage 1 trial, ``fma_1`` in the segments trial), and the
reciprocal's ranks, which no trial changed, by up to 66 ps. Synthesis and repair spend spare
time on area, so a single layout's figure carries that spread, and the gain
of each change alone can't be read from one trial.

Tests
-----

The FMA unit test passed 8,362 of 8,362 vectors. Its vectors gained 84
product ties with c far below the window, because a mutant that clears c's
sticky bit there passed all 8,278 earlier vectors. The top-level bench passed
all 12 runs with two and with three lanes, ``make test-models`` and the FP,
reciprocal, input stage and bank benches passed, and the five proofs of
``make test-formal`` passed (the plane path's rank gate proof reads the FMA).

The plane path unit bench fails 151 of 21,353 checks on 7c2e4d7 and on
98dacd6 alike, with identical output. The 20 failures that it prints are
descriptor words that differ only in bits 220:219 (the FIRST and LAST flags), which the
RTL sets and the bench's expected values don't have. The FMA change does not
touch it, and it was left as it is.

A mutant that sets the sticky bit when c is not shifted passes the unit test.
We expect it to be equivalent (with no shift the product lies wholly below
c's rounding bit, so no tie can form), but that was reasoned, not proved.
