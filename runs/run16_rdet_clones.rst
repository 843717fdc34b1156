Run 16: a copy of the reciprocal's rdet for each lane
=====================================================

After the placement's repair, the frozen RTL's worst path ran from
``rdet[0]``, the reciprocal's output register, to the first FMA stage of
lane 1 (-16.3 ps, run 15). One ``rdet`` register drove the b operand muxes of
both lanes and the eye context's ``rdet_first`` and ``rdet_second``
captures. On the placed database its output net held 13.5 fF, so the flop
alone took 163 ps, and the repair had added a chain of five buffers and
inverters behind it.

The reciprocal now registers its rounded result into ``rdet`` and into one
copy per lane that reads it (``rdet_lane``, two with two lanes, one with
three lanes). Every copy is loaded on ``stage_clk[13]`` with the same D.
Each lane's b operand input 4 takes that lane's copy, and ``rdet`` keeps the
two eye captures. The fanout report groups a register with the copy word
``_lane`` and a lane index under its signal, as it does for ``_byte``, so
the fanout merge puts the copies back into ``rdet``. Plane latency and every
cycle figure are unchanged. The commits are 2ed5312 (fanout report) and
94bf04c (RTL).

The trial is ``make synth place`` and ``make fanout-merge`` at 8 threads, in
the same flow as run 15, compared with run 15's build of the frozen RTL
(commit f464bfd). We took the slack at the D pins and every figure before
the repair from timing sessions outside the flow. Each session loaded a
placed database, or re-ran the placement stage's own commands up to its
repair on the stage's floorplan at the same thread count. Both re-runs gave
exactly the WNS and TNS of their ``timing_unrepaired.rpt``. These sessions
are not committed.

Results
-------

.. list-table:: Placed timing at 0.833 ns (SS, ideal clocks, placement wires)
   :header-rows: 1

   * - figure
     - frozen RTL (f464bfd)
     - rdet copies (94bf04c)
   * - WNS / TNS after the repair (ps)
     - -16.3 / -55.9
     - +12.3 / 0.0
   * - WNS / TNS before the repair (ps)
     - -105.5 / -10,436.9
     - -185.6 / -27,452.6
   * - endpoints over the period before the repair
     - 253
     - 578
   * - worst path through an rdet register after the repair (ps)
     - -16.3 (``rdet[0]``)
     - +43.7 (``rdet_lane[0][24]``)
   * - median over the 32 bits after the repair (ps)
     - +61.9
     - +94.6 (lane 0), +99.1 (lane 1)
   * - worst path through an rdet register before the repair (ps)
     - -20.2 (``rdet[30]``)
     - -100.9 (``rdet_lane[0][10]``)
   * - worst D pin of the rdet registers after the repair (ps)
     - +36.8
     - +52.9
   * - worst D pin before the repair, and the median (ps)
     - -94.1, -0.7
     - -185.6, -41.5 (lane 0 copies)
   * - rdet merged by the fanout merge (ps)
     - -16.3 (no copies)
     - -100.2
   * - ``rdet_first``, ``rdet_second`` as placed (ps)
     - +55.5, +54.8
     - +40.8, +41.7
   * - sequencer's ``sel_recip_first`` as placed (ps)
     - +39.2
     - +22.4
   * - lane selects as placed, and merged (ps)
     - +33.3, -158.0
     - +33.4, -181.9
   * - slowest rank, and the lowest below it (ps)
     - 688.8 (``recip_10``), 60.3
     - 702.4 (``sub_1``), 90.6
   * - SLVT share placed
     - 10.7%
     - 11.6%
   * - cells and flops after synthesis
     - 84,991 and 19,576
     - 84,892 and 19,640

The WNS and TNS come from build/place/timing_ss.rpt and
timing_unrepaired.rpt, and the register slacks as placed and merged from
build/fanout/merged.txt. The ranks come from scripts/layout_reports.tcl on
each placed DEF with placement wires, and the cell counts from ``make
count``. The flow reports a positive WNS as 0.0. The worst endpoint after
the repair has +12.3 ps.

::

    wns max 0.0
    tns max 0.0
    u_plane_path.u_lane0.u_fma.st2_middle_sum_plus_one[0][14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  773.42  761.11   12.31 (MET)
    reciprocal              32     32    96 |     3      3     +44.6 |     +43.7 |     6      7    -100.2
    FANOUT PASS (585 registers in 388 signals)
    slowest rank 702.4 ps, limit 166.6 ps below it; 9477 plane-path registers in ranks
    STAGE BALANCE PASS

.. list-table:: rdet bits with the least merged slack, and the worst copy (ps)
   :header-rows: 1

   * - bit
     - frozen ``rdet``
     - merged
     - ``rdet``
     - lane 0 copy
     - lane 1 copy
   * - 23
     - +51.2
     - -100.2
     - +541.8
     - +78.5
     - +44.9
   * - 26
     - +61.5
     - -83.4
     - +543.9
     - +112.8
     - +65.6
   * - 25
     - +72.2
     - -51.3
     - +561.0
     - +108.2
     - +76.6
   * - 22
     - +61.8
     - -44.3
     - +478.4
     - +100.6
     - +67.6
   * - 24
     - +56.6
     - +15.4
     - +588.6
     - +43.7
     - +73.1

The merged slack is what ``rdet`` alone would have on this placement, after
a repair that sized each copy's net for one lane. It is worse than the
frozen layout's own ``rdet``, which the repair had sized as one register.
``rdet`` itself now feeds only the eye captures and has over 470 ps.

Paths
-----

After the repair the worst rdet path runs from ``rdet_lane[0][24]`` to
``st1_carry_in`` of lane 0's FMA. The copy's output holds 5.1 fF and the
flop takes 110 ps, and no buffer stands between it and the b mux. On the
frozen layout ``rdet[0]`` took 163 ps and its chain of five buffers and
inverters another 137 ps.

The copies were not placed apart. The three registers of each bit sit
together at x = 152 to 268 um, where the single ``rdet`` sat (122 to 290 um),
between the stage 12 registers at about x = 36 um and the two lanes' b
select registers at about x = 268 and 273 um. Both lanes' muxes lie side by
side, so a copy cannot get much closer to its own lane than the one register
was. The gain comes from each register carrying one lane's load, not from a
shorter distance.

Before the repair the copies lose. The worst path is now the D side,
``st12_remainder[1]`` to bit 0 of ``rdet`` and of both copies, at -185.6 ps
against -94.1 ps (``st12_fraction[1]`` to ``rdet[24]``). The rounding logic
sits at x = 35 um and the three flops of bit 0 at x = 262 to 268 um, and its
last net now loads three flops where it loaded one. That net holds 22.2 fF
behind a slew buffer and arrives with 170 ps of slew. The repair recovers it
(+52.9 ps at the D pins against +36.8 ps). On the Q side before the repair
the worst copy path is -100.9 ps
(``rdet_lane[0][10]`` to lane 0's ``st1_row[0][22]``, 11.6 fF and 153 ps at
the flop), and the median bit is unchanged (+39.6 and +30.3 ps against
+39.1 ps). The rest of the loss before the repair is in the lanes' first FMA
stage from the lanes' own registers (lane 0's ``st4_result`` and lane 1's
``sel_b_high``). It has 233 endpoints, -17,121 ps of TNS and -124.4 ps at
the worst, against 104 endpoints, -6,724 ps and -101.6 ps on the frozen
layout. The worst of these moved by 23 ps, inside the 50 to 100 ps by which
placements of different netlists differ (run 15), and none of them starts
at an rdet register.

Run 15 counts its -101.6 ps path before the repair with the ``rdet`` paths.
In our re-run of the frozen placement that path starts at lane 1's
``sel_b_low[1]`` and runs through the same b mux, and the worst path
through ``rdet`` before the repair is -20.2 ps.

Decision
--------

The copies are adopted. After the placement's repair, which is what the
clock tree stage starts from, the rdet paths gain 60 ps at the worst bit and
33 to 37 ps at the median. Placed WNS and TNS are met, and the D pins gain
16 ps. Nothing else loses more than the noise between placements. The eye
captures lose 13 to 15 ps and the sequencer's reciprocal select 17 ps, and
all stay above +22 ps. The stage balance passes, and the fanout report passes
with three loads at most on an rdet register. The cost is 64 flops, 0.9
points more SLVT after the repair and a worse start for the repair. The D
side of ``rdet`` is the worst path before the repair, and TNS before the
repair is 2.6 times as large.

Verification
------------

The rank gate proof of the reciprocal (commit 786b8ea) now gives the gated
side two lane copies and checks each copy against the reference's result
whenever ``rdet`` is checked. The recip part proves with 17 assertions in one
induction step. With ``SUBSTITUTION`` flipping bit 0 in the copies' load
line, the induction step fails on both copies' checks and the script
reports a failure.

The first ``make test`` stopped at the FIRST accept mutant. Its patch of
the plane path applied six lines lower, because the plane path had grown,
and the mutant script takes an offset as a failure. The hunk was moved
(commit 94bf04c) and ``make test`` was run again in full.

.. list-table:: Checks of the copies
   :header-rows: 1

   * - command
     - result
   * - ``make test-units``
     - every unit bench passed, 0 failures (reciprocal 7,205, plane path
       21,353 checks)
   * - ``make test-bench``
     - 12 of 12 runs; plane latency 40, read latency 5, 36 and 9 cycles
   * - ``make test-bench-lanes3``
     - 12 of 12 runs; plane latency 37, read latency 5, 24 and 6 cycles
   * - ``make test-formal``
     - all five proofs pass (recip part 17 assertions, reads part 4)
   * - ``make test``
     - passed in full in 18 minutes: models, unit benches, both benches,
       the four mutant runs caught, the five proofs
   * - ``signoff run signoff/tsu_1200.toml --only design,bench``
     - design 14 of 14, bench 16 of 16
   * - ``signoff run signoff/tsu_1200.toml --only coverage,mutants``
     - 100% of 1,256 lines and 346 branches; 30 of 30 mutants and 20 of 20
       in control logic, none of them on a copy
   * - ``make equiv`` (4 threads)
     - the synthesized netlist is equivalent to the RTL, in 26 s

Not run
-------

Only one placement of each netlist was made, so the gain is a direction, not
an exact figure. The three-lane build, which has one copy, was simulated but
not synthesized or placed. The clock tree, routing, hold ECO, final layout
and sign-off timing were not run on the copies in this trial, and the fanout
report was run on the placed DEF, not on a final layout. Run 17 took the
copies to GDS and sign-off: the worst rdet register has +189.6 ps on the
final layout, against +148.0 ps for the frozen RTL's single ``rdet``.
